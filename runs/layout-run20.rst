===========================================================================
Layout run 20: every level rebuilt on a replacement machine
===========================================================================

1 Run
=====

The machine that held run 19's build folder was replaced while run 19's
ECO 1 checks and ECO 2 were running, and the folder went with it. Run 20
rebuilds every level on the replacement machine from a clean clone of
commit 1f3d6ba beside the locked limits, with an empty build folder at the
start (12:43 UTC). Commit 1f3d6ba differs from run 19's 67e4c35 in
documents, in ECO 2's model, design and document patches (the
``nav_rescan`` case) and in the make rules of the ECO synthesis stamps and
model checks. The RTL, the constraints and the layout scripts are the same.

The run takes the steps of ``make signoff JOBS=8 SIGNOFF_FLAGS=--record``
in two streams. ``make final`` builds the base. Then the base sign-off run
and the base project checks (``checks``, ``arrivals``, ``power``,
``checks-bad``) run beside ``make eco1`` and ``make eco2``, and each of
``make signoff-eco1`` and ``make signoff-eco2`` follows its layout. The
three sign-off runs take a lock in turn, so that each renews
``runs/signoff.csv`` alone. ``make eco1-synth eco2-synth`` ran early,
during detailed routing, since the patched synthesis reads no layout.
Detailed routing ran on 12 threads and every other stage on 8. Beside it
ran ECO 2's bench and two CI runs on three threads and one Murphi model
check on three.

2 Stages to detailed routing
============================

Synthesis to global route took 31 minutes. Detailed routing started at
13:14 and gave the same violation counts after each iteration as run 19:

=========  ===========  ===========
Iteration  Run 19       Run 20
=========  ===========  ===========
0          20,428       20,428
1          2,779        2,779
2          1,824        1,824
3          65           65
then       13, 7, 7, 0  13, 7, 7, 0
=========  ===========  ===========

Detailed routing took 4 h 21 min by the router's count (run 19: 3 h
15 min), at the same thread count on the slower replacement machine. The
routed and extracted block read -6.4 ps of setup at SS, +8.5 ps of hold at
SS and +0.5 ps at FF, the figures of run 19. The SHA-256 sums of the
synthesized netlist, the floorplan and the placement database are kept
here, so that a later rebuild can be compared byte for byte::

   1b1584e1e44eeb25e1b494e06217aefaee453760adf5accbdb1600a9e7986f29  synth/bromyard_lbt.v
   f3ebe3c74969485da0da07b6dfe7daea80d3e62a6c45cfffb0a1329eb555fec4  floorplan/bromyard_lbt.odb
   77015f350a92570787c1f96bf3cb04e47e0216bd252769ec185152c96674981a  place/bromyard_lbt.odb

3 Timing ECO
============

The timing ECO's report matches every line that run 19's record quotes
(run 19's full report went with its build folder): the same four Vt
swaps (one for setup, one for hold, two for slew), one buffer from
``repair_design`` at SS, two nets routed again in one round with no
marker, and setup +3.5 ps at SS and hold +3.1 ps at FF after extraction::

   Vt swaps for setup: 1, for hold: 1, for slew: 2
   repair_design at ss added 1 cells
   repair_design at ff added 0 cells
   changed nets 2, rounds 1, markers found and mended 0
   eco routed, extracted
     ss  setup  worst      3.5 ps   total        0.0 ps
     ff  hold   worst      3.1 ps   total        0.0 ps

The final base GDS was written at 18:03 UTC, 5 h 20 min after the start.
The finishing stage's picture of it is committed as
``doc/images/bromyard_lbt_run20_base.png``.

4 Base sign-off
===============

The base sign-off run (``runs/signoff-run20.txt``) gave SIGNOFF PASS with
28 checks passed, the lock check among them, at 18:28 UTC: setup +3.52 ps
at SS, hold +3.20 ps at FF and +8.48 ps at SS, 40,536 endpoints timed,
68,654 cells, 387,501 um of wire and a clock slew of 36.88 ps at TT. Its
14 recorded figures equal those of run 19 in ``runs/signoff.csv``, which
the run rewrote without a change.

5 Not run or not judged when this record was written
=====================================================

- The base project checks (floorplan, SLVT share, clock gating, scan
  shift, four-state run, arrivals, power, bad inputs) were running. The
  SLVT share (8.26% of 68,654 cells) and the clock gating (97.29% of
  9,668 flops) had passed.
- ECO 1's route rounds were running, and ECO 1's sign-off, ECO 2, their
  checks, ``signoff run --release`` and ``make views`` had not started.
- DRC outside the 50 sampled windows of the sign-off run.
