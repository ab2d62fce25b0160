diff -ruN a/constraints/bromyard_lbt_shift.sdc b/constraints/bromyard_lbt_shift.sdc
--- a/constraints/bromyard_lbt_shift.sdc
+++ b/constraints/bromyard_lbt_shift.sdc
@@ -22,9 +22,10 @@
 # Mode
 # ============================================================================
 
-# Every SDFH flop takes SI and every clock gate is held open while the chains
-# shift.
-set_case_analysis 1 [get_ports scan_en]
+# scan_en is the signal that switches between capture and shift, so it is
+# not held here. It is timed from its port to every SDFH scan enable and
+# every clock-gate test enable with the 5 ns port budget, and both the D and
+# the SI path of every flop are timed at the shift clock.
 
 # ============================================================================
 # Drivers, loads and derates
@@ -76,7 +77,8 @@
 # Scan ports
 # A chain holds flops of one clock only, and which clock a scan port serves
 # is chosen at stitching, so each scan port carries a budget to both clocks.
-set scan_inputs  [get_ports {scan_in[*]}]
+# scan_en reaches flops and clock gates of both clocks.
+set scan_inputs  [get_ports {scan_en scan_in[*]}]
 set scan_outputs [get_ports {scan_out[*]}]
 set_input_delay  {*}$core_outside -max 5000 $scan_inputs
 set_input_delay  {*}$core_outside -min 0    $scan_inputs
