=====================================================
Layout run 16: ECO 1 routed in rounds, and signed off
=====================================================

1 Run
=====

Run 16 routes ECO 1 again on run 15's final base layout with a route stage
that checks its own result, signs ECO 1 off, and makes the release runs of
both layouts of release 1.1. The build folder held a copy of run 15's base
stages (synthesis to the final base layout, unchanged). From a clone of
commit b3d1a2f, ``make signoff-eco1 JOBS=8 SIGNOFF_FLAGS=--record`` (with
``-o`` on the final base GDS) rebuilt the patched copy, synthesized the
patched RTL, made the ECO edit, routed the changed nets, finished the
layout and ran the sign-off and every project check of ECO 1, in 34 min.
Its sign-off run failed only because ``signoff/pending`` still held the two
rows of run 15's routing and drc misses (``nothing fails under the pending
row``), so commit 6a3148f emptied the list. From a checkout of 6a3148f
beside the lock, ``make views`` built the hand-off views from the new
ECO 1 database, and ``signoff run --record`` and then ``signoff run
--release`` were run on ECO 1. The base configuration's ``--release`` run
was made on the same base layout from the checkout at b3d1a2f.

A clean rebuild of the whole block was started beside this work, from a
clone of commit 8b707b1 with an empty build folder. It passed synthesis,
placement, the clock tree and global route, and was stopped 2 h 1 min in,
during detailed routing, when the machine ran out of memory (its router at
26.6 GB) while a route trial of section 2 ran beside it. So no single-pass
``make signoff`` of release 1.1 exists (section 6).

2 Cause
=======

Run 15's ECO 1 layout failed routing on 61 markers and drc on 28 deck
errors, all between a rerouted net and a held one. The route stage holds
every unchanged net as special wires, and the router keeps its basic
spacing to them but not the corner and end-of-line rules whose corner or
line end lies on the held wire. The router's own rule check (the check that
the sign-off routing check also runs), run over the changed nets' area with
every net an ordinary wire again, found exactly those 61 markers on run
15's route::

   round 1: check box 77.749 77.213 187.999 125.053 um, markers 360
   markers between a changed net and another net, or on no net: 61

The other markers in the box lie on one net alone, along the check's tile
edges, where a cut wire shows a line end. Held nets show them too, and
sign-off counts none of them, so the stage counts only markers between a
changed net and another net, or on no net.

Fifty-two of the 61 are corner spacing: two line ends on neighbouring
tracks staggered by less than 20 nm, for example::

   Corner Spacing M3 103.122 108.365 103.140 108.368
      net3538 wire  103.104 108.216 103.122 108.360
      net3789 via34 103.140 108.379 103.158 108.413

3 Fix
=====

The route stage (``flow/eco1_route.tcl``) now works in rounds, each
followed by the rule check. A check that finds corner spacing is followed
by a patch round, which extends the changed net's line end along its track
10 nm past the neighbour's, so that the two wires run side by side at the
ordinary spacing. A check with other markers alone is followed by a route
round, which routes again only the changed nets that the check named, with
the other nets held and an obstruction over each marker found so far. The
rounds stop at a clean check, and fail after eight.

Route rounds alone were tried first on run 15's edited database and did
not converge: 61, 19 and 26 markers after rounds 1 to 3, as every reroute
met new held wires. Holding the nets near the change as ordinary FIXED
wires, so that the router would see them, stalled the router in its
set-up for over 20 minutes and was stopped. The patch rounds converged in
run 16 as the following table gives.

=====  =====  ===================================  =======
Round  Kind   Work                                 Markers
=====  =====  ===================================  =======
1      route  73 changed nets, 67,803 held          61
2      patch  52 line ends extended                 13
3      route  3 nets (eco1_word_10, net3789,        4
              eco1_no_clear), 74 obstructions
4      patch  4 line ends extended                  0
=====  =====  ===================================  =======

Round 2's patches mended every corner marker and made one new end-of-line
marker (``eco1_no_clear`` beside ``net3678``), which round 3 routed away with
the two end-of-line markers of round 1. The stage took 13 min at 8
threads: pin access 3 min, the first route 4 min (detailed route 3 min 16 s,
9.9 GB at its peak), each check under a minute. Its report reads::

   changed nets 73, rounds 4, markers found and mended 78
   held nets released at pin-access pads 0:
   changed nets with antenna violations 0
   signal nets with a wire: 67875
   ECO 1 routed, extracted
     ss  setup  worst      1.0 ps   total        0.0 ps
     ff  hold   worst      2.6 ps   total        0.0 ps

The check is seen to fail on a bad input in every run, since round 1's
route always leaves the corner markers (61 on this layout). The stage's
two rules for a pin-access pad (the pad's track blocked on both sides, and
the release of the held neighbours when that fails) were not needed in run
16 and are not proven.

4 Sign-off
==========

ECO 1's recorded sign-off run gave SIGNOFF PASS with 29 checks passed
(``runs/signoff-run16-eco1.txt``), and its ``--release`` run SIGNOFF PASS
with 30 (``runs/signoff-release-1.1.txt``)::

   PASS  frozen       8 of 8 items passed, 118 s
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bromyard_lbt-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen figures are ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=73``, so only the changed nets were rerouted,
and every base layer equals the base's. Routing has no violation and the
deck no error on its 50 windows. The base configuration's ``--release``
run on run 15's base layout gave SIGNOFF PASS with 29 checks passed, the
lock check passed.

ECO 1's project checks, run by the same make on the new layout, all passed:
SLVT 8.26% of 68,653 cells, gating 97.28% of 9,670 flops, 24 chains shift
(at most 406 flops, both ECO flops stitched), no control output unknown
after reset in the patched RTL, port registers within 24.0 ps of their
clock's mean, and standard-cell power at TT of 25.507 mW full load,
3.074 mW idle (12.1%) and 16.457 mW quarter (64.5%). The views read back
with every model arc within 0.76 ps of the block.

5 Before and after
==================

The following table compares ECO 1 of run 16 with that of run 15.

==========================  ==================  ==================
Figure                      Run 15 ECO 1        Run 16 ECO 1
==========================  ==================  ==================
Sign-off verdict            FAIL: routing, drc  PASS, release PASS
Routing rule markers        61                  0
Deck errors                 28                  0
Nets rerouted               73                  73
Cells added, moved          0, 0                0, 0
Setup at SS, sign-off       +1.03 ps            +0.99 ps
Hold at FF, sign-off        +2.60 ps            +2.59 ps
Clock slew at TT            34.95 ps            34.95 ps
Port skew                   24.0 ps             24.0 ps
IR drop, VDD                2.547%              2.547%
Power at TT, sign-off       65.89 mW            65.89 mW
Wire length                 388,655 um          388,656 um
Route stage                 7 min               13 min, 4 rounds
==========================  ==================  ==================

6 Not run, and weaknesses
=========================

* No single-pass ``make signoff`` from a clean checkout of the final
  commit. The clean rebuild of section 1 was stopped by the machine's
  memory, so release 1.1's base layout is run 15's (built from 0cf5b36,
  the timing ECO redone at 6d7e43e) and ECO 1's layout is run 16's.
* The rule check of the route stage is the router's, over a box around the
  changed nets. It leaves out markers on one net alone, taken as cuts at
  its tile edges (seven such markers on ``net8606`` and ``net3794`` stayed
  through all four checks, and sign-off counted none).
* The patch rule assumes two line ends on neighbouring tracks of the
  layer's direction, and was proven only on the 56 markers of this run.
* The deck ran on 50 of the die's 247 windows in the sign-off runs, and on
  one further draw (``signoff run ... --only drc --seed 1``) of 50 windows
  on ECO 1's layout, which passed with no error and 29,286 markers in the
  rules that stock blocks break too. The draws may overlap, so the deck
  has not covered the whole die.
* The margins stay thin: +0.99 ps setup and +2.59 ps hold on ECO 1.
