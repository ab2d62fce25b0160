--- a/rtl/bromyard_lbt.sv
+++ b/rtl/bromyard_lbt.sv
@@ -65,6 +65,7 @@
     logic       core_clearing;
     logic [7:0] core_clear_address;
     logic       core_port_ready;
+    logic       core_pin_high;
     logic       axi_rst;
 
     lbt_reset_ctrl #(
@@ -75,7 +76,8 @@
         .rst           (core_rst),
         .clearing      (core_clearing),
         .clear_address (core_clear_address),
-        .port_ready    (core_port_ready)
+        .port_ready    (core_port_ready),
+        .pin_high      (core_pin_high)
     );
 
     lbt_reset_ctrl #(
@@ -86,7 +88,8 @@
         .rst           (axi_rst),
         .clearing      (),
         .clear_address (),
-        .port_ready    ()
+        .port_ready    (),
+        .pin_high      ()
     );
 
     // ------------------------------------------------------------------------
@@ -104,7 +107,7 @@
     logic [47:0]  access_class;
     logic [511:0] ed_threshold;
     logic [3:0]   snap_select;
-    logic [1:0]   status_clear_mask;
+    logic [2:0]   status_clear_mask;
     logic         status_clear_toggle;
 
     logic [31:0]  now;
@@ -114,6 +117,7 @@
     logic [31:0]  observation;
     logic         status_overflow;
     logic         status_refused;
+    logic         status_discarded;
     logic [31:0]  snap_energy;
     logic [31:0]  snap_mag16;
     logic [31:0]  snap_power16;
@@ -159,7 +163,7 @@
         .nav_busy            (busy_flag),
         .class_state         (class_state),
         .observation         (observation),
-        .status              ({status_refused, status_overflow}),
+        .status              ({status_discarded, status_refused, status_overflow}),
         .snap_energy         (snap_energy),
         .snap_mag16          (snap_mag16),
         .snap_power16        (snap_power16),
@@ -204,6 +208,27 @@
         .event_pulse (status_clear_event)
     );
 
+    // ------------------------------------------------------------------------
+    // Transfers discarded while clearing
+    // ------------------------------------------------------------------------
+
+    // The flag sits on the ungated core clock, because every gated branch is
+    // closed at some set or clear edge (a request with every channel off, a
+    // clear with no NAV traffic).
+    logic nav_offered;
+    logic mac_req_offered;
+    logic discard_seen;
+
+    assign discard_seen = (nav_offered | mac_req_offered) & core_pin_high & ~core_port_ready;
+
+    always_ff @(posedge core_clk) begin
+        if (core_rst) begin
+            status_discarded <= 1'b0;
+        end else begin
+            status_discarded <= discard_seen | (status_discarded & ~(status_clear_event & status_clear_mask[2]));
+        end
+    end
+
 
     // ------------------------------------------------------------------------
     // Front end: sample registers, filter bank, FFT
@@ -313,7 +338,8 @@
         .status_clear_mask  (status_clear_mask[0]),
         .busy_flag          (busy_flag),
         .load_blocked       (load_blocked),
-        .status_overflow    (status_overflow)
+        .status_overflow    (status_overflow),
+        .nav_offered        (nav_offered)
     );
 
     // ------------------------------------------------------------------------
@@ -429,7 +455,8 @@
         .access_class  (access_class),
         .lfsr_seed     (lfsr_seed),
         .seed_event    (seed_event),
-        .class_state   (class_state)
+        .class_state   (class_state),
+        .mac_req_offered (mac_req_offered)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/lbt_axi_regs.sv
+++ b/rtl/lbt_axi_regs.sv
@@ -42,7 +42,7 @@
     output logic [47:0]  access_class,
     output logic [511:0] ed_threshold,
     output logic [3:0]   snap_select,
-    output logic [1:0]   status_clear_mask,
+    output logic [2:0]   status_clear_mask,
     output logic         status_clear_toggle,
 
     // core status levels
@@ -51,7 +51,7 @@
     input  logic [15:0]  nav_busy,
     input  logic [31:0]  class_state,
     input  logic [31:0]  observation,
-    input  logic [1:0]   status,
+    input  logic [2:0]   status,
     input  logic [31:0]  snap_energy,
     input  logic [31:0]  snap_mag16,
     input  logic [31:0]  snap_power16,
@@ -86,7 +86,7 @@
     localparam logic [5:0] WORD_SNAP_POWER64   = 6'h25;
 
     // Fixed and reset values
-    localparam logic [31:0] ID_VALUE            = 32'h4C42_5401;
+    localparam logic [31:0] ID_VALUE            = 32'h4C42_5402;
     localparam logic [2:0]  PERSISTENCE_RESET   = 3'd2;
     localparam logic [31:0] LFSR_SEED_RESET     = 32'hACE1_ACE1;
     localparam logic [7:0]  CORR_RATIO_RESET    = 8'hA0;
@@ -309,11 +309,11 @@
 
     logic status_clear;
 
-    assign status_clear = write_index == WORD_STATUS && write_lanes[0] && wdata_q[1:0] != 2'b00;
+    assign status_clear = write_index == WORD_STATUS && write_lanes[0] && wdata_q[2:0] != 3'b000;
 
     always_ff @(posedge config_clk) begin
         if (rst || status_clear) begin
-            status_clear_mask   <= rst ? 2'b00 : wdata_q[1:0];
+            status_clear_mask   <= rst ? 3'b000 : wdata_q[2:0];
             status_clear_toggle <= rst ? 1'b0 : ~status_clear_toggle;
         end
     end
@@ -327,7 +327,7 @@
 
     assign read_table[WORD_ID]             = ID_VALUE;
     assign read_table[WORD_CHANNEL_ENABLE] = {16'd0, channel_enable};
-    assign read_table[WORD_STATUS]         = {30'd0, status};
+    assign read_table[WORD_STATUS]         = {29'd0, status};
     assign read_table[WORD_PERSISTENCE]    = {29'd0, persistence};
     assign read_table[WORD_TIMEBASE_LOAD]  = timebase_value;
     assign read_table[WORD_TIMEBASE_NOW]   = timebase_now;
--- a/rtl/lbt_backoff.sv
+++ b/rtl/lbt_backoff.sv
@@ -25,7 +25,8 @@
     input  logic [47:0] access_class,
     input  logic [31:0] lfsr_seed,
     input  logic        seed_event,
-    input  logic [31:0] class_state
+    input  logic [31:0] class_state,
+    output logic        mac_req_offered
 );
 
     // ========================================================================
@@ -81,6 +82,8 @@
     logic        mac_req_valid_q;
     logic [19:0] mac_req_q;
 
+    assign mac_req_offered = mac_req_valid_q;
+
     always_ff @(posedge clk) begin
         mac_req_valid_q <= mac_req_valid;
         mac_req_q       <= mac_req[19:0];
--- a/rtl/lbt_nav.sv
+++ b/rtl/lbt_nav.sv
@@ -19,7 +19,8 @@
     input  logic        status_clear_mask,
     output logic [15:0] busy_flag,
     output logic        load_blocked,
-    output logic        status_overflow
+    output logic        status_overflow,
+    output logic        nav_offered
 );
 
     // Expiry p is later than q when p - q, read as signed, is positive. The
@@ -39,6 +40,8 @@
     logic [3:0]  nav_channel_q;
     logic        nav_bss_q;
 
+    assign nav_offered = nav_valid_q;
+
     always_ff @(posedge clk) begin
         nav_valid_q    <= nav_valid;
         nav_duration_q <= nav_duration;
--- a/rtl/lbt_reset_ctrl.sv
+++ b/rtl/lbt_reset_ctrl.sv
@@ -10,7 +10,8 @@
     output logic       rst,
     output logic       clearing,
     output logic [7:0] clear_address,
-    output logic       port_ready
+    output logic       port_ready,
+    output logic       pin_high
 );
 
     logic reset_pin_q;
@@ -63,5 +64,6 @@
     end
 
     assign port_ready = ready_q & reset_pin_q;
+    assign pin_high   = reset_pin_q;
 
 endmodule
