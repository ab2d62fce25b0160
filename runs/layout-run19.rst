===========================================================================
Layout run 19: the base rebuilt from an empty build folder
===========================================================================

1 Run
=====

Run 19 is one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 67e4c35 beside the locked limits, with a build folder that
was empty at the start (07:00 UTC). Commit 67e4c35 differs from run 18's
dac50e0 in the ECO route's rule check, which is now the tiled check of
``flow/eco_check.tcl`` for the timing ECO and both ECOs, and in documents.
Detailed routing ran on 12 threads and every other stage on 8. Beside it
ran the function checks and benches of later commits, model checks and
three CI runs, all on two or three threads, and one rule-check trial of
20 GB that ended before detailed routing began.

2 Stages to detailed routing
============================

Synthesis, floorplan, power grid, placement, clock tree and global route
took 25 minutes. Their inputs are those of run 17, and the synthesized
netlist, the floorplan and placement databases and the clock tree's slew
report are byte-for-byte run 17's. The clock-tree and global-route logs
equal run 17's except for run times, while their databases differ in bytes.

Detailed routing took 3 h 15 min (run 17: 3 h 47 min) and did not repeat
run 17's route. The violation counts after each iteration were:

=========  ===========  ===========
Iteration  Run 17       Run 19
=========  ===========  ===========
0          20,469       20,428
1          2,697        2,779
2          1,746        1,824
3          41           65
then       5, 5, 0      13, 7, 7, 0
=========  ===========  ===========

The routed and extracted block read -6.4 ps of setup at SS and +0.5 ps of
hold at FF (run 17: -10.8 ps and +1.4 ps).

3 Timing ECO
============

The timing ECO took 16 minutes. Two Vt swaps for setup and hold took
setup to +3.5 ps and FF hold to +3.1 ps, two swaps eased the slew at two
loads, and ``repair_design`` added one buffer at SS and none at FF. Two
nets were routed again, and the tiled rule check found no marker between
them and other nets after the first round (two tiles checked). The report
of the stage::

   setup by Vt: _088039_ AND5x1_ASAP7_75t_R to AND5x1_ASAP7_75t_L, setup at _107662_/ENA from -6.43 to 17.33 ps
   hold by Vt: u_classify.g_class[3].count_held[2]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R,
     hold at u_nav.nav_bss_q$_DFF_P_/SI from 0.48 to 11.06 ps
   repair_design at ss added 1 cells
   repair_design at ff added 0 cells
   cells with a new Vt only: 4, cells added or resized: 1
   cells moved or new: 1, nets routed again: 2
   pins over their slew or capacitance limit at SS or FF, extracted: 0

4 Base sign-off
===============

The base sign-off run (``runs/signoff-run19.txt``) gave SIGNOFF PASS with
28 checks passed, the lock check among them. The following table compares
the base of run 18 and of run 19, from their sign-off runs.

===========================  =====================  =====================
Figure                       Run 18                 Run 19
===========================  =====================  =====================
Build folder at the start    run 17's, routed       empty
Verdict                      SIGNOFF PASS           SIGNOFF PASS
Setup at SS                  +2.89 ps               +3.52 ps
Hold at FF                   +1.43 ps               +3.20 ps
Hold at SS                   +6.8 ps                +8.5 ps
Worst slew at FF             0.2699 ns              0.3189 ns (limit 0.32)
Timed endpoints              40,536                 40,536
Wire length                  387,590 um             387,501 um
Cell area                    10,034.3 um2           10,034.1 um2
===========================  =====================  =====================

The worst slew at FF is 1.1 ps under the limit, at ``_095609_/A`` on the
net of ``place2901`` whose far loads the timing ECO split in run 18. In
run 19 that net's loads stay on one driver, which the ECO moved to SLVT.

Every base project check passed on the final database: SLVT share 8.26% of
68,654 cells, 97.29% of 9,668 flops behind a clock gate, 24 chains shifted
(the longest 405 flops), no unknown control output after reset, port
registers within 23.4 ps of their clock's mean, idle power 12.0% and
quarter load 64.5% of the full load at TT, and every check failed on its
bad input. From the empty folder to the end of these checks the run took
4 h 37 min.

5 ECO 1 and ECO 2
=================

The make went on to ECO 1 at 11:37 UTC, on run 19's base. ECO 1's 73
changed nets were routed in six rounds, each checked with the tiled rule
check (five tiles of 60 um), the first ECO 1 route with that check. The
markers between a changed net and another net fell from 53 to 24, 6, 1, 1
and 0 (run 18, one-box check on its own base: 53, 8, 1, 0). Three patch
rounds extended line ends at corner spacing, and one round released a
held net at a pin-access pad (``_002477_``) and routed it with the changed
nets, which no earlier recorded route had needed. The report of the route::

   changed nets 73, rounds 6, markers found and mended 85
   held nets released at pin-access pads 1: _002477_
   eco1 routed, extracted
     ss  setup  worst      4.5 ps   total        0.0 ps
     ff  hold   worst      3.1 ps   total        0.0 ps

ECO 1's sign-off run (``runs/signoff-run19.txt``) gave SIGNOFF PASS with
29 checks passed, the frozen check among them: setup +4.47 ps at SS and
hold +3.25 ps at FF (run 18's ECO 1: +3.95 ps and +0.61 ps). ECO 1's
project checks and ECO 2 were still running when the machine was
replaced, and the build folder was lost with it, so neither has a
result. Release 1.2 remains ECO 2 on run 18's layouts.

6 Not run or not judged
=======================

- ECO 1's project checks, and ECO 2 with its sign-off run and checks, of
  run 19, which were cut off with the machine.
- ``signoff run --release`` and ``make views`` on run 19's base.
- The timing ECO's load split, which no net needed in this run.
- DRC outside the 50 sampled windows of the sign-off run.
