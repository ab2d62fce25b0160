==================
Bromyard-LBT runs
==================

1 Table of runs
===============

Each row is one run of the flow, with the commit of the RTL and scripts it
used. Timing is setup at SS with the specification's uncertainty and 5%
derates (10% on the SRAMs), read with ideal clocks before the clock tree.
Every figure rests on the typical-only SRAM views and is an estimate. Hold,
overflow and DRC are not measured before routing. The records named in the
last column give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 9 9 9 8 8 7 8 6 9 9 13

   * - Run
     - RTL
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Util.
     - Record
   * - 1
     - 0459578, TAPS 4
     - placement
     - 61,686 synthesized
     - -158.8
     - -20.2
     - not run
     - not run
     - not run
     - not recorded
     - 53.9%
     - flow-placement
   * - 2
     - 30a01ae, TAPS 3
     - placement
     - 57,350
     - -174.2
     - -43.9
     - not run
     - not run
     - not run
     - 8,324.5
     - 53.9%
     - flow-placement
   * - 3
     - 30a01ae, TAPS 3
     - placement
     - 57,350
     - -39.3
     - -1.8
     - not run
     - not run
     - not run
     - 8,324.5
     - 53.9%
     - flow-placement
   * - 4
     - 8f3c8e2
     - placement
     - not recorded
     - -51.7
     - -0.11
     - not run
     - not run
     - not run
     - not recorded
     - 53.9%
     - flow-placement
   * - 5
     - 74706ef
     - placement
     - 57,520
     - -23.9
     - -0.19
     - not run
     - not run
     - not run
     - 8,348.6
     - 53.9%
     - flow-placement, power-trial

   * - 6
     - 8eb7c03
     - placement, LVT only
     - 58,747
     - -78.2
     - -9.37
     - not run
     - not run
     - not run
     - 8,439.7
     - 54.1%
     - vt-mix

   * - 7
     - 16ec400
     - placement
     - 57,408
     - -11.0
     - -0.12
     - not run
     - not run
     - not run
     - 8,329.3
     - 53.97%
     - vt-mix

   * - 8
     - 16ec400
     - detailed route, extracted
     - 65,699 with fillers left out
     - -7.8
     - -0.03
     - +3.4 SS, +1.7 FF
     - none
     - 0
     - not recorded
     - not recorded
     - layout-route

   * - 9
     - 16ec400
     - global route, repaired
     - 66,292
     - -28.1
     - -0.52
     - +13.1 SS, +9.9 FF
     - none
     - not run
     - not recorded
     - not recorded
     - this table

   * - 10
     - 16ec400
     - detailed route, extracted
     - 66,292 with fillers left out
     - -15.4
     - -0.15
     - +2.6 SS, +1.9 FF
     - none
     - 0
     - 9,690.9
     - 59.9% after the tree
     - layout-run10

   * - 11
     - 318a2c3
     - clock tree
     - 66,149
     - -2.0
     - -0.002
     - +12.1 SS, +9.5 FF
     - not run
     - not run
     - 9,778.1
     - 60.5% after the tree
     - idle-gating

   * - 12
     - 482a9d0
     - detailed route, extracted
     - 67,662 with fillers left out
     - -0.9
     - -0.002
     - +11.1 SS, -0.0 FF
     - none
     - 0
     - not recorded
     - 60.4% after the tree, outline not frozen
     - layout-run12
   * - 13
     - 482a9d0 RTL, frozen outline
     - final layout after the ECO, extracted
     - 67,894 with fillers left out
     - +5.8
     - 0.000
     - +10.1 SS, +4.6 FF
     - none
     - 0
     - 9,946.5
     - 54.41% at the floorplan, 61.0% after the tree
     - layout-run13
   * - 14
     - 482a9d0 RTL, frozen outline
     - final layout after the ECO, extracted; one make signoff from a clean clone of 687ecdc
     - 68,048 with fillers left out
     - +1.4
     - 0.000
     - +14.6 SS, +2.1 FF
     - none
     - 0
     - 9,963.5
     - 54.41% at the floorplan, 61.1% after the tree
     - layout-run14
   * - 15
     - 482a9d0 RTL, frozen outline
     - base layout with 600 spare cells, final after the timing ECO, extracted; clean clone of 0cf5b36 to routing, then make signoff at 6d7e43e in the same build
     - 68,653 with fillers left out
     - +1.1
     - 0.000
     - +9.2 SS, +2.6 FF
     - none
     - 0
     - 10,033.8
     - 54.41% at the floorplan, 61.4% after the tree
     - layout-run15
   * - 15
     - 482a9d0 RTL with the ECO 1 patches
     - ECO 1 from 33 spares on run 15's base, 73 nets rerouted, extracted
     - 68,653 with fillers left out
     - +1.0
     - 0.000
     - +7.1 SS, +2.6 FF
     - none
     - 28 (deck), 61 routing rules
     - 10,033.8
     - as the base
     - layout-run15
   * - 16
     - 482a9d0 RTL with the ECO 1 patches
     - ECO 1 again on run 15's base, changed nets routed in four rounds (route, patch, route, patch), extracted; make signoff-eco1 at b3d1a2f
     - 68,653 with fillers left out
     - +1.0
     - 0.000
     - +9.1 SS, +2.6 FF
     - none
     - 0
     - 10,033.8
     - as the base
     - layout-run16
   * - 17
     - 482a9d0 RTL, frozen outline
     - base layout with spare cells, final after the timing ECO, extracted; one make signoff from a clean clone of 35941d7, base sign-off failed electrical (20 pins up to 4.3 ps over the slew limit at FF)
     - 68,653 with fillers left out
     - +2.9
     - 0.000
     - +7.1 SS, +1.4 FF
     - none
     - 0
     - 10,033.8
     - 54.41% at the floorplan
     - layout-run17
   * - 18
     - 482a9d0 RTL, frozen outline
     - run 17's routed base, timing ECO with the load split and the changed nets routed alone, final, extracted; make signoff from a clone of dac50e0 in a copy of run 17's build folder
     - 68,655 with fillers left out
     - +2.9
     - 0.000
     - +6.8 SS, +1.4 FF
     - none
     - 0
     - 10,034.3
     - 54.41% at the floorplan
     - layout-run18
   * - 18
     - 482a9d0 RTL with the ECO 1 patches
     - ECO 1 from 33 spares on run 18's base, 73 nets routed in four rounds, extracted; the same make
     - 68,655 with fillers left out
     - +3.9
     - 0.000
     - +7.0 SS, +0.6 FF
     - none
     - 0
     - 10,034.3
     - as the base
     - layout-run18
   * - 18
     - 482a9d0 RTL with the ECO 1 and ECO 2 patches
     - ECO 2 from 20 spares on run 18's ECO 1, 2 spares returned, 49 nets routed in four rounds with the tiled check, extracted; make signoff-eco2 at 0ed75be
     - 68,655 with fillers left out
     - +5.0
     - 0.000
     - +6.9 SS, +0.7 FF
     - none
     - 0
     - 10,034.3
     - as the base
     - layout-run18
   * - 19
     - 482a9d0 RTL, frozen outline
     - base layout with spare cells, final after the timing ECO (two nets routed again with the tiled check), extracted; one make signoff from a clean clone of 67e4c35 with an empty build folder, base signed off; ECO 1's checks and ECO 2 lost with the machine
     - 68,654 with fillers left out
     - +3.5
     - 0.000
     - +8.5 SS, +3.2 FF
     - none
     - 0
     - 10,034.1
     - 54.41% at the floorplan
     - layout-run19
   * - 19
     - 482a9d0 RTL with the ECO 1 patches
     - ECO 1 from 33 spares on run 19's base, 73 nets routed in six rounds with the tiled check, extracted, signed off; the same make
     - 68,654 with fillers left out
     - +4.5
     - 0.000
     - +8.3 SS, +3.3 FF
     - none
     - 0
     - 10,034.1
     - as the base
     - layout-run19
   * - 20
     - 482a9d0 RTL, frozen outline
     - base layout with spare cells, final after the timing ECO, extracted; the steps of make signoff from a clean clone of 1f3d6ba with an empty build folder on a replacement machine; detailed-route counts, extracted figures and the quoted timing ECO lines equal to run 19's; base signed off (28 checks); base checks, ECO 1 and ECO 2 not finished when recorded
     - 68,654 with fillers left out
     - +3.5
     - 0.000
     - +8.5 SS, +3.1 FF
     - none
     - 0
     - 10,034.1
     - 54.41% at the floorplan
     - layout-run20

Run 4 connected each scan output straight to the last flop of its chain,
which cost the -51.7 ps; from run 5 on the chains end in a buffer beside
the last flop. The cell counts leave out taps, end caps and the seven
SRAMs. Synthesis alone gave 61,686 cells at TAPS = 4 (run 1) and 59,066 at
TAPS = 3 (run 5). Run 7 is the RTL with the NAV expiry sum on the prefix
adder; its worst path is the energy accumulator sum (-11.0 ps), and its
port slacks are +166 ps (MAC outputs), +268 ps (MAC inputs), +468 ps (DFE),
+416 ps (NAV) and +834 ps (AXI outputs).

From run 8 on, the timing columns are read after the clock tree with
propagated clocks: run 8 on the extracted routed layout, run 9 on
global-route parasitics after repair, run 10 on the extracted routed
layout (the sign-off run read the same -15.4 ps). Run 8 ran the clock tree and routing
scripts as they stood before they were committed; run 9 rebuilt the
committed scripts of commit f6ba93d from a clean build folder, and its
machine was replaced during its first detailed routing pass (18,958
violations after it), so its databases are gone and its figures were read
off its reports at the time. Its clock tree gave SS setup -13.6 ps (TNS
-0.22 ns), hold +10.8 ps at SS and +9.3 ps at FF, and a port-register
spread of 17.8 ps (core_clk) and 11.3 ps (axi_clk) at SS; its global route
was 494,578 um long without overflow, at -43.6 ps before repair.

Run 11 built the RTL of the idle gating changes as first written (commits
0f6100d to 318a2c3, without the prefix adder change of 314aee6) through the
clock tree on the scripts of commit 2997d4d, for its power estimate. It was
not routed. Its review withdrew three of the changes (``idle-gating``,
section 7).

Run 13 took run 12's synthesized netlist (the RTL of commit 482a9d0, which
the RTL at later commits equals) through the floorplan at the frozen
outline and every later stage, on the scripts of commit d573ced up to
finishing and the ECO stage of commit 26a0667; its routed layout read
-10.8 ps before the ECO's four Vt swaps for setup. Its area is the
sign-off run's cell area.

2 Records
=========

The following records are kept.

================  ============================================================
Record            Subject
================  ============================================================
flow-placement    port registers at placement, runs 1 to 5
power-trial       standard-cell power at TT from the placed netlist of run 5
vt-mix            LVT-only synthesis against the mixed mapping (run 6)
rtl-timing        RTL changes for placed timing, runs 1 to 7
layout-cts        clock-tree trials on a placed database of commit 74706ef
layout-route      routing, finishing and the first sign-off run, run 8
layout-run10      clean rebuild, routing, power and the recorded sign-off run
idle-gating       clock gates on the idle units, power at the clock tree
layout-run12      idle clock gates and prefix adder, routed, sign-off run, ECO trials
layout-run13      frozen outline, routed, ECO by Vt swaps, recorded sign-off run
layout-run14      clock-tree trials, one clean make signoff, SIGNOFF PASS
layout-run15      spare cells, ECO 1 in metal alone, base signed off
layout-run16      ECO 1 routed in rounds and signed off, release runs of release 1.1
layout-run17      release 1.1 rebuilt by one make signoff, base failed slew at FF
layout-run18      timing ECO with load split, base, ECO 1 and ECO 2 signed off
layout-run19      base rebuilt from an empty build folder and signed off
layout-run20      every level rebuilt on a replacement machine, same route as run 19
================  ============================================================
