--- a/tb/bromyard_lbt_tb.sv
+++ b/tb/bromyard_lbt_tb.sv
@@ -139,6 +139,8 @@
     logic         clock_run        = 1'b0;
     logic         loaded           = 1'b0;
     int           edge_count       = 0;
+    int           case_first_edge  = 0;
+    int           failed_cases     = 0;
 
     logic [127:0] stim_words   [0:STIM_DEPTH-1];
     logic [127:0] expect_words [0:EXPECT_DEPTH-1];
@@ -200,8 +202,9 @@
 
     initial begin
         wait (loaded);
-        wait (edge_count > end_cycle + WATCHDOG_EDGES);
-        $display("ERROR watchdog: %0d core edges without the end of the run at cycle %0d", edge_count, end_cycle);
+        wait (edge_count > case_first_edge + end_cycle + WATCHDOG_EDGES);
+        $display("ERROR watchdog: %0d core edges without the end of the run at cycle %0d",
+                 edge_count - case_first_edge, end_cycle);
         $display("BENCH FAIL");
         $finish;
     end
@@ -843,7 +846,7 @@
     // Results
     // ------------------------------------------------------------------------
 
-    task automatic finish_run;
+    task automatic finish_case;
         logic  workload;
         real   throughput_msps;
         int    open_cycles;
@@ -903,24 +906,55 @@
             $display("FIGURE throughput_msps %.1f", throughput_msps);
             $display("FIGURE nav_grant_cycles %0d", nav_grant_max);
         end
-        if (errors == 0)
-            $display("BENCH PASS");
-        else
-            $display("BENCH FAIL");
-        $finish;
+        if (errors != 0)
+            failed_cases++;
     endtask
 
     // ------------------------------------------------------------------------
     // Run
     // ------------------------------------------------------------------------
 
-    initial begin
-        core_rst_n    = 1'b0;
-        axi_rst_n     = 1'b0;
-        s_axi_bready  = 1'b1;
-        s_axi_rready  = 1'b1;
-        scan_en       = 1'b0;
-        scan_in       = '0;
+    task automatic clear_case;
+        stim_next        = 0;
+        expect_next      = 0;
+        core_reset_start = 0;
+        core_reset_end   = 0;
+        core_ready_edge  = 0;
+        axi_reset_start  = 0;
+        axi_reset_end    = 0;
+        core_ready       = 1'b0;
+        grant_expected   = '0;
+        class_expected   = '0;
+        grant_armed      = 1'b0;
+        class_armed      = 1'b0;
+
+        errors           = 0;
+        grant_checks     = 0;
+        class_checks     = 0;
+        read_checks      = 0;
+        response_checks  = 0;
+        samples_offered  = 0;
+        samples_accepted = 0;
+        nav_updates      = 0;
+        mac_requests     = 0;
+        writes_done      = 0;
+        reads_done       = 0;
+
+        window_first     = 0;
+        window_last      = 0;
+        window_count     = 0;
+        best_first       = 0;
+        best_last        = 0;
+        best_count       = 0;
+        nav_grant_max    = 0;
+        nav_measured     = 0;
+
+        aw_pending       = 1'b0;
+        w_pending        = 1'b0;
+        ar_pending       = 1'b0;
+        held_rdata       = '0;
+        last_axi_outputs = '0;
+        last_rdata       = '0;
 
         for (int parity = 0; parity < 2; parity++) begin
             nav_candidate[parity]         = 1'b0;
@@ -945,6 +979,32 @@
             for (int slot = 0; slot < QUEUE_DEPTH; slot++)
                 queue_entry[direction][slot] = 0;
         end
+    endtask
+
+    task automatic run_case;
+        case_first_edge = edge_count;
+        load_case();
+        loaded = 1'b1;
+
+        drive_edge(0);
+        clock_run = 1'b1;
+        for (int cycle = 0; cycle <= end_cycle; cycle++) begin
+            @(posedge core_clk);
+            #(period_ns / 4.0);
+            drive_edge(cycle + 1);
+            #(period_ns / 2.0);
+            check_cycle(cycle);
+        end
+        finish_case();
+    endtask
+
+    initial begin
+        core_rst_n    = 1'b0;
+        axi_rst_n     = 1'b0;
+        s_axi_bready  = 1'b1;
+        s_axi_rready  = 1'b1;
+        scan_en       = 1'b0;
+        scan_in       = '0;
 
         if (!$value$plusargs("test=%s", test_name))
             abort_run("no +test=NAME given");
@@ -955,19 +1015,29 @@
         if (period_ns <= 0.0)
             abort_run("+period_ns must be positive");
 
-        load_case();
-        loaded = 1'b1;
+        clear_case();
+        run_case();
 
-        drive_edge(0);
-        clock_run = 1'b1;
-        for (int cycle = 0; cycle <= end_cycle; cycle++) begin
+        // A second case (+then=NAME) runs on without stopping the clocks. Its
+        // edge 0 must be a rising axi_clk edge, because the cases place AXI
+        // events on even cycles, and one idle core edge is added when the
+        // first case ends on the other parity.
+        if ($value$plusargs("then=%s", test_name)) begin
             @(posedge core_clk);
             #(period_ns / 4.0);
-            drive_edge(cycle + 1);
-            #(period_ns / 2.0);
-            check_cycle(cycle);
+            if (edge_count % 2 != 0) begin
+                @(posedge core_clk);
+                #(period_ns / 4.0);
+            end
+            clear_case();
+            run_case();
         end
-        finish_run();
+
+        if (failed_cases == 0)
+            $display("BENCH PASS");
+        else
+            $display("BENCH FAIL");
+        $finish;
     end
 
 endmodule
