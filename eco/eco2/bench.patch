diff -ruN a/tb/bromyard_lbt_tb.sv b/tb/bromyard_lbt_tb.sv
--- a/tb/bromyard_lbt_tb.sv
+++ b/tb/bromyard_lbt_tb.sv
@@ -423,7 +423,7 @@
     // ------------------------------------------------------------------------
 
     // An operation waits in its queue only when the stimulus starts it before
-    // the previous one of its direction has finished.
+    // the previous one of its direction has finished and it is not early.
     localparam int WRITE = 0;
     localparam int READ  = 1;
 
@@ -445,6 +445,13 @@
     localparam int STALL_LENGTHS   = 3;
     localparam int HANDSHAKE_EDGES = 4;
 
+    // response handshake after the start edge when it is not held off
+    localparam int RESPONSE_EDGES  = 8;
+
+    // A transfer word with this bit set is offered on its cycle while the
+    // response before it is still held.
+    localparam int EARLY_BIT       = 76;
+
     int          op_number     [0:1];
     int          op_start      [0:1];
     logic        op_retimed    [0:1];
@@ -454,39 +461,52 @@
     logic [31:0] held_rdata    = '0;
     int          stalls        [0:1];
     int          stall_cycles  [0:1];
+    int          early_index   [0:1];
+    logic        early_started [0:1];
 
     logic [8:0]  last_axi_outputs = '0;
     logic [31:0] last_rdata       = '0;
 
+    // valids, readies and responses at the last two axi_clk edges, [0] the later
+    logic        write_offered [0:1];
+    logic        read_offered  [0:1];
+    logic        write_taken   [0:1];
+    logic        read_taken    [0:1];
+    logic        awready_seen  [0:1];
+    logic        arready_seen  [0:1];
+    logic        bvalid_seen   [0:1];
+    logic        rvalid_seen   [0:1];
+
     function automatic string direction_name(input int direction);
         return direction == WRITE ? "write" : "read";
     endfunction
 
-    // response handshake after the start edge when it is not held off
-    function automatic int response_edges(input int direction);
-        return direction == WRITE ? 6 : 8;
-    endfunction
-
     function automatic int stall_length(input int direction, input int index, input int edge_index);
         logic [7:0] kind;
         int         length;
         int         next;
         int         room;
+        logic       early;
 
-        if (op_number[direction] % STALL_PERIOD != STALL_PERIOD - 1)
-            return 0;
-        length = 1 + (op_number[direction] / STALL_PERIOD) % STALL_LENGTHS;
-
-        // the response must complete before the next start is driven
-        kind = direction == WRITE ? KIND_WRITE : KIND_READ;
-        next = end_cycle + 2;
+        // The response must complete before the next start is driven, or
+        // four edges after the start of an early transfer.
+        kind  = direction == WRITE ? KIND_WRITE : KIND_READ;
+        next  = end_cycle + 2;
+        early = 1'b0;
         for (int later = index + 1; later < stim_count; later++) begin
             if (word_kind(stim_words[later]) == kind || word_kind(stim_words[later]) == KIND_AXI_RESET) begin
-                next = word_cycle(stim_words[later]);
+                next  = word_cycle(stim_words[later]);
+                early = word_kind(stim_words[later]) == kind && stim_words[later][EARLY_BIT];
                 break;
             end
         end
-        room = (next - 2 - edge_index - response_edges(direction)) / 2;
+        if (early)
+            return (next + 4 - edge_index - RESPONSE_EDGES) / 2;
+
+        if (op_number[direction] % STALL_PERIOD != STALL_PERIOD - 1)
+            return 0;
+        length = 1 + (op_number[direction] / STALL_PERIOD) % STALL_LENGTHS;
+        room = (next - 2 - edge_index - RESPONSE_EDGES) / 2;
         if (room < length)
             length = room;
         return length > 0 ? length : 0;
@@ -510,22 +530,33 @@
     endtask
 
     task automatic start_operation(input int direction, input int edge_index);
-        int index;
+        int   index;
+        logic early;
 
-        if (op_active[direction] || queue_count[direction] == 0 || edge_index % 2 != 0)
+        if (queue_count[direction] == 0 || edge_index % 2 != 0)
             return;
         index = queue_entry[direction][queue_head[direction]];
+        early = op_active[direction];
+        if (early && !(stim_words[index][EARLY_BIT] && op_waiting[direction] && !early_started[direction]
+                       && word_cycle(stim_words[index]) == edge_index))
+            return;
         queue_head[direction]  = (queue_head[direction] + 1) % QUEUE_DEPTH;
         queue_count[direction]--;
         if (word_cycle(stim_words[index]) != edge_index)
             report_error($sformatf("cycle %0d: AXI %s started late at cycle %0d",
                                    word_cycle(stim_words[index]), direction_name(direction), edge_index));
-        op_index[direction]   = index;
-        op_active[direction]  = 1'b1;
-        op_start[direction]   = edge_index;
-        op_retimed[direction] = 1'b0;
-        stall_left[direction] = stall_length(direction, index, edge_index);
-        op_number[direction]++;
+        if (early) begin
+            early_index[direction]   = index;
+            early_started[direction] = 1'b1;
+        end
+        else begin
+            op_index[direction]   = index;
+            op_active[direction]  = 1'b1;
+            op_start[direction]   = edge_index;
+            op_retimed[direction] = 1'b0;
+            stall_left[direction] = stall_length(direction, index, edge_index);
+            op_number[direction]++;
+        end
         if (direction == WRITE) begin
             aw_pending = 1'b1;
             w_pending  = 1'b1;
@@ -537,6 +568,10 @@
     task automatic drop_operation(input int direction, input int edge_index, input string reason);
         $display("NOTE cycle %0d: AXI %s of cycle %0d dropped by %s", edge_index, direction_name(direction),
                  word_cycle(stim_words[op_index[direction]]), reason);
+        if (early_started[direction])
+            $display("NOTE cycle %0d: early AXI %s of cycle %0d dropped by %s", edge_index,
+                     direction_name(direction), word_cycle(stim_words[early_index[direction]]), reason);
+        early_started[direction] = 1'b0;
         op_active[direction]     = 1'b0;
         op_waiting[direction]    = 1'b0;
         response_held[direction] = 1'b0;
@@ -549,6 +584,20 @@
             ar_pending = 1'b0;
     endtask
 
+    // An early transfer becomes the operation of its direction when the
+    // response before it completes, and its timing counts from that edge.
+    task automatic promote_early(input int direction, input int axi_edge);
+        if (!early_started[direction])
+            return;
+        early_started[direction] = 1'b0;
+        op_index[direction]      = early_index[direction];
+        op_active[direction]     = 1'b1;
+        op_start[direction]      = axi_edge;
+        op_retimed[direction]    = 1'b0;
+        stall_left[direction]    = stall_length(direction, early_index[direction], axi_edge);
+        op_number[direction]++;
+    endtask
+
     task automatic drive_axi(input int edge_index);
         logic [127:0] write_word;
         logic [127:0] read_word;
@@ -556,8 +605,8 @@
         start_operation(WRITE, edge_index);
         start_operation(READ, edge_index);
 
-        write_word    = stim_words[op_index[WRITE]];
-        read_word     = stim_words[op_index[READ]];
+        write_word    = stim_words[early_started[WRITE] ? early_index[WRITE] : op_index[WRITE]];
+        read_word     = stim_words[early_started[READ] ? early_index[READ] : op_index[READ]];
         s_axi_awvalid = aw_pending;
         s_axi_awaddr  = aw_pending ? write_word[75:64] : '0;
         s_axi_wvalid  = w_pending;
@@ -588,13 +637,14 @@
                 report_error($sformatf("cycle %0d: BVALID without a write waiting for it", axi_edge));
             else begin
                 if (!response_held[WRITE])
-                    check_timing(WRITE, "BVALID first high", axi_edge, op_start[WRITE] + response_edges(WRITE));
+                    check_timing(WRITE, "BVALID first high", axi_edge, op_start[WRITE] + RESPONSE_EDGES);
                 if (s_axi_bready) begin
                     response_checks++;
                     response_held[WRITE] = 1'b0;
                     op_waiting[WRITE]    = 1'b0;
                     op_active[WRITE]     = 1'b0;
                     writes_done++;
+                    promote_early(WRITE, axi_edge);
                 end
                 else begin
                     if (!response_held[WRITE])
@@ -626,7 +676,7 @@
                 report_error($sformatf("cycle %0d: RVALID without a read waiting for it", axi_edge));
             else begin
                 if (!response_held[READ])
-                    check_timing(READ, "RVALID first high", axi_edge, op_start[READ] + response_edges(READ));
+                    check_timing(READ, "RVALID first high", axi_edge, op_start[READ] + RESPONSE_EDGES);
                 if (s_axi_rready) begin
                     response_checks++;
                     read_word = stim_words[op_index[READ]];
@@ -643,6 +693,7 @@
                     op_waiting[READ]    = 1'b0;
                     op_active[READ]     = 1'b0;
                     reads_done++;
+                    promote_early(READ, axi_edge);
                 end
                 else begin
                     if (!response_held[READ])
@@ -664,6 +715,52 @@
         else
             report_error($sformatf("cycle %0d: RVALID unknown", axi_edge));
 
+        // A ready rises for one cycle, one cycle after the slave has seen its
+        // valids high, and not while a transfer it took is still outstanding.
+        if (s_axi_wready !== s_axi_awready)
+            report_error($sformatf("cycle %0d: WREADY %b differs from AWREADY %b", axi_edge, s_axi_wready,
+                                   s_axi_awready));
+        if (s_axi_awready === 1'b1) begin
+            if (!write_offered[1])
+                report_error($sformatf("cycle %0d: AWREADY high without both valids at cycle %0d", axi_edge,
+                                       axi_edge - 4));
+            else if (awready_seen[0])
+                report_error($sformatf("cycle %0d: AWREADY high for a second cycle", axi_edge));
+            else if (write_taken[1])
+                report_error($sformatf("cycle %0d: AWREADY high one cycle after the handshake at cycle %0d",
+                                       axi_edge, axi_edge - 4));
+            else if (bvalid_seen[0])
+                report_error($sformatf("cycle %0d: AWREADY rose while BVALID was high", axi_edge));
+        end
+        if (s_axi_arready === 1'b1) begin
+            if (!read_offered[1])
+                report_error($sformatf("cycle %0d: ARREADY high without ARVALID at cycle %0d", axi_edge,
+                                       axi_edge - 4));
+            else if (arready_seen[0])
+                report_error($sformatf("cycle %0d: ARREADY high for a second cycle", axi_edge));
+            else if (read_taken[1])
+                report_error($sformatf("cycle %0d: ARREADY high one cycle after the handshake at cycle %0d",
+                                       axi_edge, axi_edge - 4));
+            else if (rvalid_seen[0])
+                report_error($sformatf("cycle %0d: ARREADY rose while RVALID was high", axi_edge));
+        end
+        write_offered[1] = write_offered[0];
+        read_offered[1]  = read_offered[0];
+        write_taken[1]   = write_taken[0];
+        read_taken[1]    = read_taken[0];
+        awready_seen[1]  = awready_seen[0];
+        arready_seen[1]  = arready_seen[0];
+        bvalid_seen[1]   = bvalid_seen[0];
+        rvalid_seen[1]   = rvalid_seen[0];
+        write_offered[0] = s_axi_awvalid && s_axi_wvalid;
+        read_offered[0]  = s_axi_arvalid;
+        write_taken[0]   = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1;
+        read_taken[0]    = s_axi_arvalid && s_axi_arready === 1'b1;
+        awready_seen[0]  = s_axi_awready === 1'b1;
+        arready_seen[0]  = s_axi_arready === 1'b1;
+        bvalid_seen[0]   = s_axi_bvalid === 1'b1;
+        rvalid_seen[0]   = s_axi_rvalid === 1'b1;
+
         // request handshakes
         if (aw_pending && s_axi_awready === 1'b1)
             aw_pending = 1'b0;
@@ -762,6 +859,13 @@
             KIND_AXI_RESET: begin
                 axi_reset_start = edge_index;
                 axi_reset_end   = edge_index + int'(payload[31:0]);
+                // A master that enters reset too drops its valids at once and
+                // expects no response to the transfers it had started.
+                if (payload[32]) begin
+                    for (int direction = 0; direction < 2; direction++)
+                        if (op_active[direction])
+                            drop_operation(direction, edge_index, "the master's reset");
+                end
             end
             default: ;
         endcase
@@ -862,6 +966,10 @@
             if (queue_count[direction] != 0)
                 report_error($sformatf("%0d AXI %s operations never started", queue_count[direction],
                                        direction_name(direction)));
+            if (early_started[direction])
+                report_error($sformatf("early AXI %s of cycle %0d not completed by the end at cycle %0d",
+                                       direction_name(direction),
+                                       word_cycle(stim_words[early_index[direction]]), end_cycle));
         end
         for (int channel = 0; channel < 16; channel++) begin
             if (nav_track_start[channel] >= 0) begin
@@ -960,6 +1068,16 @@
             nav_candidate[parity]         = 1'b0;
             nav_candidate_channel[parity] = '0;
         end
+        for (int age = 0; age < 2; age++) begin
+            write_offered[age] = 1'b0;
+            read_offered[age]  = 1'b0;
+            write_taken[age]   = 1'b0;
+            read_taken[age]    = 1'b0;
+            awready_seen[age]  = 1'b0;
+            arready_seen[age]  = 1'b0;
+            bvalid_seen[age]   = 1'b0;
+            rvalid_seen[age]   = 1'b0;
+        end
         for (int channel = 0; channel < 16; channel++)
             nav_track_start[channel] = -1;
         for (int direction = 0; direction < 2; direction++) begin
@@ -976,6 +1094,8 @@
             held_response[direction] = '0;
             stalls[direction]        = 0;
             stall_cycles[direction]  = 0;
+            early_index[direction]   = 0;
+            early_started[direction] = 1'b0;
             for (int slot = 0; slot < QUEUE_DEPTH; slot++)
                 queue_entry[direction][slot] = 0;
         end
