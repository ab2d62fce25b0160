diff -ruN a/rtl/lbt_axi_regs.sv b/rtl/lbt_axi_regs.sv
--- a/rtl/lbt_axi_regs.sv
+++ b/rtl/lbt_axi_regs.sv
@@ -86,7 +86,7 @@
     localparam logic [5:0] WORD_SNAP_POWER64   = 6'h25;
 
     // Fixed and reset values
-    localparam logic [31:0] ID_VALUE            = 32'h4C42_5402;
+    localparam logic [31:0] ID_VALUE            = 32'h4C42_5403;
     localparam logic [2:0]  PERSISTENCE_RESET   = 3'd2;
     localparam logic [31:0] LFSR_SEED_RESET     = 32'hACE1_ACE1;
     localparam logic [7:0]  CORR_RATIO_RESET    = 8'hA0;
@@ -119,30 +119,37 @@
     // Write channel
     // ========================================================================
 
-    // The port registers still show the valids of a finished handshake for
-    // one cycle, so the outstanding response blocks a second ready. The
-    // handshake edge follows from AWREADY alone, because the master holds
-    // both valids until it.
+    // A master entering reset can drop its valids at the handshake edge, and
+    // the port registers show them only one edge later. The write therefore
+    // takes effect at that next edge, and only if both valids were high at
+    // the handshake. The pending write and then its response block a second
+    // ready while the port registers still show the handshake's valids.
+    logic write_pending;
+    logic write_taken;
+
     always_ff @(posedge axi_clk) begin
         if (rst) begin
             s_axi_awready <= 1'b0;
+            write_pending <= 1'b0;
             s_axi_bvalid  <= 1'b0;
         end else begin
-            s_axi_awready <= ~s_axi_awready & awvalid_q & wvalid_q & ~s_axi_bvalid;
-            s_axi_bvalid  <= s_axi_awready | (s_axi_bvalid & ~s_axi_bready);
+            s_axi_awready <= ~s_axi_awready & awvalid_q & wvalid_q & ~write_pending & ~s_axi_bvalid;
+            write_pending <= s_axi_awready;
+            s_axi_bvalid  <= write_taken | (s_axi_bvalid & ~s_axi_bready);
         end
     end
 
+    assign write_taken  = write_pending & awvalid_q & wvalid_q;
     assign s_axi_wready = s_axi_awready;
     assign s_axi_bresp  = 2'b00;
 
-    // Byte lanes written at the handshake
+    // Byte lanes written
     logic [5:0] write_index;
     logic       write_mapped;
     logic [3:0] write_lanes;
 
     assign write_index  = write_word[5:0];
-    assign write_mapped = s_axi_awready && write_word[9:6] == 4'd0;
+    assign write_mapped = write_taken && write_word[9:6] == 4'd0;
     assign write_lanes  = {4{write_mapped}} & wstrb_q;
 
     // ========================================================================
@@ -150,10 +157,12 @@
     // ========================================================================
 
     logic        read_pending;
+    logic        read_taken;
     logic [31:0] read_value;
 
     // Read data loads one edge after the address handshake, from the
-    // register values and core levels before that edge.
+    // register values and core levels before that edge, if ARVALID was high
+    // at the handshake.
     always_ff @(posedge axi_clk) begin
         if (rst) begin
             s_axi_arready <= 1'b0;
@@ -162,12 +171,14 @@
         end else begin
             s_axi_arready <= ~s_axi_arready & arvalid_q & ~read_pending & ~s_axi_rvalid;
             read_pending  <= s_axi_arready;
-            s_axi_rvalid  <= read_pending | (s_axi_rvalid & ~s_axi_rready);
+            s_axi_rvalid  <= read_taken | (s_axi_rvalid & ~s_axi_rready);
         end
     end
 
+    assign read_taken = read_pending & arvalid_q;
+
     always_ff @(posedge axi_clk) begin
-        if (read_pending) begin
+        if (read_taken) begin
             s_axi_rdata <= read_value;
         end
     end
@@ -178,12 +189,12 @@
     // Configuration clock
     // ========================================================================
 
-    // Every configuration register loads at reset or at a write handshake
-    // alone, so their clock runs only then.
+    // Every configuration register loads only at reset or at the edge where
+    // a write takes effect, so their clock runs only then.
     logic config_clock_enable;
     logic config_clk;
 
-    assign config_clock_enable = rst | s_axi_awready;
+    assign config_clock_enable = rst | write_taken;
 
     lbt_clock_gate u_config_clock_gate (
         .clk         (axi_clk),
diff -ruN a/rtl/lbt_nav.sv b/rtl/lbt_nav.sv
--- a/rtl/lbt_nav.sv
+++ b/rtl/lbt_nav.sv
@@ -106,20 +106,23 @@
     // ------------------------------------------------------------------------
 
     // An update reads its two records on consecutive cycles. The scan takes
-    // the port only when no update is waiting.
+    // the port when no update is waiting, and also in the cycle after each
+    // update's second read, so that a backlog of updates cannot hold it off.
     logic        stage_a;
     logic        stage_b;
     logic        stage_c;
     logic        stage_d;
     logic        scan_active;
     logic [5:0]  scan_address;
+    logic        scan_owed;
     logic        issue_scan;
     logic [3:0]  issue_channel;
     logic        issue_bss;
     logic [31:0] issue_expiry;
 
-    assign issue_update = ~stage_a & ~queue_empty;
-    assign issue_scan   = ~stage_a & queue_empty & scan_active & ~tick_pulse;
+    assign scan_owed    = stage_b & scan_active & ~tick_pulse;
+    assign issue_update = ~stage_a & ~queue_empty & ~scan_owed;
+    assign issue_scan   = ~stage_a & (queue_empty | stage_b) & scan_active & ~tick_pulse;
 
     logic        read_enable_q;
     logic [5:0]  read_address_q;
