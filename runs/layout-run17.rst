=========================================================
Layout run 17: release 1.1 rebuilt by one make signoff
=========================================================

1 Run
=====

Run 17 rebuilds release 1.1 in one pass from a clean clone of commit
35941d7 with an empty build folder, on a machine whose build caches were
empty::

   make signoff JOBS=8 SIGNOFF_FLAGS=--record

The clone stood beside the locked limits, so the lock check ran. While
detailed routing ran (12 threads, up to 27.8 GB), nothing beside it used
more than two cores or a few gigabytes. The make ran synthesis, placement,
the clock tree, global and detailed routing, finishing, the timing ECO and
final finishing, the base sign-off run and every base project check, and
then went on to ECO 1. This record was written while ECO 1 was still being
built, so section 5 says what of it is known.

2 Stages
========

The following table gives each stage's end, read from the time stamps of
its outputs, and its result.

===================  ========  ===========  =============================================
Stage                Ended     Took         Result
===================  ========  ===========  =============================================
synthesis            18:29:08  2 min 52 s   59,791 cells
floorplan, grid      18:29:26  18 s         frozen outline
placement            18:35:53  6 min 27 s
clock tree           18:42:33  6 min 40 s   SS setup +7.8 ps, FF hold +9.7 ps
global route         18:52:50  10 min 17 s  after two repair rounds SS setup +9.3 ps
detailed route       22:44:56  3 h 52 min   0 violations after 7 iterations, SS setup
                                            -10.8 ps, FF hold +1.4 ps, extracted
timing ECO, final    22:52:18  7 min 22 s   one Vt swap for setup (+2.9 ps), two for slew
base sign-off        23:11     19 min       SIGNOFF FAIL, 27 checks passed, electrical
                                            failed
===================  ========  ===========  =============================================

Detailed routing needed 7 iterations (20,469, 2,697, 1,746, 41, 5, 5 and 0
violations) and 3 h 47 min in the router, peak 27.8 GB, for 387,575 um of
wire. Run 15 routed the same netlist in 2 h 57 min with 387,578 um.

3 Result
========

The base sign-off run (``runs/signoff-run17.txt``) failed one check::

   FAIL  electrical   11 of 13 items passed, 187 s
           fail slew/func/FF: 20 pins over; worst _095609_/A 0.3243 ns (at most 0.32), ...
           fail slew/shift/FF: 20 pins over; worst _095609_/A 0.3243 ns (at most 0.32), ...
   SIGNOFF FAIL bromyard_lbt (not signed off): 27 passed; failed: electrical

All 20 pins are loads of two nets in one buffer tree: ``net2900``, driven
by ``place2901`` (BUFx10, 87 loads over 15.3 x 17.3 um), and ``net2899``
behind it, driven by ``place2900`` (BUFx2, 17 loads). The worst is 4.3 ps
over the 0.32 ns limit at FF. Detailed routing on this machine left this
tree with more wire than run 15's did. The timing ECO's slew step swapped
``place2901`` to SLVT, which its own reading took from 326.7 to 324.3 ps,
and had nothing further to try: a larger driver or a split of the net
needs new wiring, and the stage's repairs that need it (``ECO_REROUTE=1``)
are off. Every other check passed, with the following figures.

=================================  ==================  ==================
Figure                             Run 17              Run 15
=================================  ==================  ==================
Setup, SS                          +2.89 ps            +1.08 ps
Hold, FF                           +1.43 ps            +2.55 ps
Clock slew at TT                   35.45 ps            34.93 ps
Static IR drop                     2.547%              2.547%
Power (sign-off estimate)          65.88 mW            65.88 mW
Routing, DRC (sampled windows)     0, 0                0, 0
Mutants killed                     93.3%               93.3%
Placed cells                       68,653              68,653
=================================  ==================  ==================

The run renewed the base rows of ``runs/signoff.csv`` in its clone. They
are not taken into the repository, whose rows stay those of the release
1.1 sign-off runs (runs 15 and 16), because this run is not signed off.

4 Cause and next step
=====================

Detailed routing does not repeat exactly from one machine to another at
the same thread count (the README's status), and the margin that the
placement-stage repair leaves on this tree's slew is under 2%. The fix
belongs in the flow, not in a hand edit of this layout: either a slew
margin in the repair before routing, so that no net leaves global route
within a few picoseconds of the limit, or a timing ECO that may resize or
buffer a net with new wiring. Either changes the base layout, so release
1.1 then needs a new single-pass run.

5 Not run or open
=================

The base project checks, run by the same make on the final database, all
passed: SLVT 8.26% of 68,653 cells, 97.29% of 9,668 flops behind a clock
gate, 24 chains shifting with at most 405 flops, no control output unknown
after reset, every port register within 22.8 ps of its clock's mean, idle
power 12.0% and quarter load 64.5% of the workload at TT, and every check
failing on its own bad input. ECO 1 was still being built when this record
was written (its edit took spare_c08_r03_flop for STATUS bit 2 and
spare_c07_r03_flop for clear mask bit 2). Its route went 53, 8, 1 and 0
markers over four rounds (route, patch, route, patch; 73 changed nets),
with setup +3.9 ps at SS and hold +0.6 ps at FF after extraction in the
stage's own reading. From a checkout of bd6b85c beside the lock, ``signoff
run signoff/bromyard_lbt_eco1.toml --only frozen`` on that layout passed
(8 of 8, the exception allowing exactly its two flops). ECO 1's sign-off
run and project checks had not ended when this record was written.

ECO 2's edit stages were tried on this run's routed database (before the
timing ECO, without ECO 1): ``flow/eco2.tcl`` found every point and built
the change from 15 spare gates and one spare flop, and
``flow/eco2_shift.tcl`` read ``scan_en`` hold at -68.0 ps (SS) and
-37.7 ps (FF) in the patched shift mode and brought it to +36.9 ps and
+17.5 ps with four spare buffers. These are placement estimates for the
new nets on the extraction of the routed base, not a layout of ECO 2.
