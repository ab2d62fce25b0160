===========================================================================
Layout run 18: slew repair of the base, ECO 1 again and the first ECO 2
===========================================================================

1 Run
=====

Run 18 is one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` from a clone
of commit dac50e0 beside the locked limits, followed by ``make views``. Its
build folder was a copy of run 17's. The stages from synthesis to detailed
routing have the same inputs at dac50e0 as at 35941d7, so their content
stamps matched and the make started at the timing ECO, on run 17's routed
database. It then ran final finishing, the base sign-off run and every base
project check, rebuilt ECO 1 on the new base, and built, signed off and
checked ECO 2 on ECO 1's layout. Nothing else ran on the machine except a
CI run (three threads) and the ECO 2 bench of a later commit.

2 Timing ECO
============

Run 17's base sign-off failed electrical at FF on 20 pins of one net,
``net2900`` (``place2901``, a BUFx10 with 87 loads over 15 by 17 um), up
to 4.3 ps over the 0.32 ns Liberty limit. The driver's own output slew was
79 ps, so the wire, not the driver, made the slew at the far loads, and the
loads' larger pin capacitance at FF made that corner the worst. The timing
ECO could only swap the driver's Vt, and its repairs that need new wiring
stayed off, because a detailed route over the whole routed block had not
converged (run 13).

The stage now repairs what needs new wiring and routes the changed nets
alone with the ECO route rounds (``flow/eco_route.tcl``). ``repair_design``
judges only the command scene, so it runs at SS and again at FF. At FF it
named ``net2900`` and changed nothing, so a net still over the limit after
the repairs has its loads split in two across the longer side of their box,
and the far half is driven by a copy of its driver, fed from the same input,
so no path gains a stage. The report of the stage::

   repair_design at ss added 1 cells
   repair_design at ff added 0 cells
   slew split: net2900, 43 of 87 loads to eco_split_buffer_1 (BUFx10_ASAP7_75t_SL,
     copy of place2901) at (98.5, 69.1) um
   cells with a new Vt only: 3, cells added or resized: 2
   cells moved or new: 2, nets routed again: 5
   changed nets 5, rounds 2, markers found and mended 4
   pins over their slew or capacitance limit at SS or FF, extracted: 0

The first route round left four corner-spacing markers on M3 between the
changed nets and their neighbours, which the patch round mended by
extending line ends. The stage took 18 minutes.

3 Base sign-off
===============

The base sign-off run (``runs/signoff-run18.txt``) gave SIGNOFF PASS with
28 checks passed. The electrical items that failed in run 17 now read::

   slew/func/SS  0 pins over; worst _107616_/ENA 0.2994 ns (at most 0.32)
   slew/func/FF  0 pins over; worst _095325_/C 0.2699 ns (at most 0.32)

Every base project check passed on the final database: SLVT share 8.26%
of 68,655 cells, 97.29% of 9,668 flops behind a clock gate, 24 chains
shifted (the longest 405 flops), no unknown control output after reset,
port registers within 22.7 ps of their clock's mean, idle power 12.0% and
quarter load 64.5% of the full load at TT, and every check failed on its
bad input.

The following table compares the base of run 17 and of run 18, from their
sign-off runs.

=========================  =======================  =======================
Figure                     Run 17                   Run 18
=========================  =======================  =======================
Verdict                    SIGNOFF FAIL             SIGNOFF PASS
Pins over the slew limit   20 at FF                 none
Worst slew at FF           0.3243 ns                0.2699 ns
Setup at SS                +2.89 ps                 +2.89 ps
Hold at FF                 +1.43 ps                 +1.43 ps
Clock slew at TT           35.45 ps                 35.45 ps
Port skew                  22.7 ps                  22.7 ps
Placed cells               68,653                   68,655
Wire                       387,575 um               387,590 um
=========================  =======================  =======================

4 ECO 1
=======

ECO 1 was made again on the new base. The patched copy and its synthesis
ran again because the copied documents and scripts had changed since
35941d7. The edit took the same 33 spares as in run 17, the status flop
``spare_c08_r03_flop`` and the clear-mask flop ``spare_c07_r03_flop``
among them, so ECO 1's narrowed frozen exception held. Its 73 changed nets
routed in four rounds with 53, 8, 1 and 0 markers, as in run 17. Its
sign-off run gave SIGNOFF PASS with 29 checks passed: frozen with 0 cells
added, moved or resized and 73 nets rerouted, setup +3.95 ps at SS and
hold +0.61 ps at FF. Every ECO 1 project check passed (24 chains, the
longest 406 flops, with both ECO flops stitched, port registers within
22.5 ps).

5 ECO 2
=======

ECO 2 repairs two faults of release 1.1 and times ``scan_en``, as a
metal change from spare cells on ECO 1's layout, and makes the block
metal revision 3.

An AXI write whose master entered reset between AWREADY and the handshake
edge still loaded its register, raised BVALID and inverted its event
toggle, because the slave took the handshake from AWREADY alone. The port
registers show the valids one edge after the handshake, so a write now
takes effect at the next ``axi_clk`` edge, and only if both valids were
high at the handshake. A spare flop (``write_pending``) holds AWREADY for
that edge and keeps AWREADY low while it is set. A read loads RDATA and
raises RVALID only if ARVALID was high at its handshake.

Under a flood of NAV updates the queue was served back to back and the
expiry scan, which read only when the queue was empty, read nothing, so a
record that expired stayed busy until the flood ended. While a scan runs,
the edge after each update's second read now belongs to the scan, unless
it is T + 2 of a tick, where the scan restarts. A backlog is then served
one update every three edges and the scan's last read falls by T + 194.

The shift mode held ``scan_en`` by case analysis and gave it no input
delay, so no path reached a scan enable or a clock-gate test enable. The
patched shift constraints time it from its port with the 5 ns budget.

``flow/eco2.tcl`` finds its points from register names, checks each gate
by kind, and builds the logic from 15 spare gates and one spare flop. The
following table lists them.

===============  =================================================  ======
Function         Gates                                              Spares
===============  =================================================  ======
write_taken      NOR2 of the valids, inverter, NOR2 with the flop   4
                 and its inverse for the response
write enable     NAND2 with the reset, the old enable inverted and  3
and AWREADY      NANDed with the flop
write_pending D  AWREADY and not reset (inverter, NOR2)             2
read_taken       NOR2 of read_pending and ARVALID, inverter         2
scan edge        stage_b, scan_active and not tick (NOR2, NAND2),   4
                 the queue's empty flag inverted and NANDed into
                 the arbitration's buffer tree
write_pending    spare scan flop on an ungated ``axi_clk`` leaf,    1
                 stitched between AWREADY and BVALID
===============  =================================================  ======

The ID goes from 0x4C425402 to 0x4C425403. ECO 1 had cleared bit 0 of the
ID word with an inverter and an AOI21 ahead of the AND2 that gives
RDATA[0]'s D with the reset. ECO 2 gives that AND2 the base read value
again, which has bit 0 of the ID set, and returns both spares to their tie
net. ``flow/eco2_shift.tcl`` then reads the patched shift constraints::

   scan_en before: hold -68.0 ps at SS, -37.8 ps at FF, setup 2243.0 ps at SS, 13 loads on the port net
   scan_en after: hold 36.9 ps at SS, 17.5 ps at FF, setup 2119.9 ps at SS
   spare_c05_r04_flop/SI: hold 55.5 ps at SS, 23.7 ps at FF, setup 9859.1 ps at SS

It put four spare buffers in series between the ``scan_en`` port and the
13 loads of its net. In all, ECO 2 used 20 spares, returned 2 and changed
49 nets.

ECO 2's first route round routed its 49 changed nets, and the rule check
that follows each round was killed by the kernel at 49 GB: the check runs
once over a box that holds every changed net, and ECO 2's changed nets
(the ``scan_en`` port net, the tie nets of eight spare groups, an
``axi_clk`` leaf and the arbitration tree of the NAV unit) span most of
the die. ``make signoff`` stopped there with the base and ECO 1 signed
off, and the ``make views`` after it tried the same route and was killed
the same way. Commit 0ed75be gives ECO 2's route rounds a check by tiles
of 60 um (``flow/eco_check.tcl``), each with the 2 um margin, keeping the
markers whose centre lies in the tile. Only ECO 2's route stamp lists it,
so ``make signoff-eco2 JOBS=8 SIGNOFF_FLAGS=--record`` at 0ed75be in the
same build folder found the base, ECO 1 and ECO 2's edit unchanged and
started at ECO 2's route. Its first check covered eight tiles in about
three minutes at 19 GB.

6 Stages
========

The following table gives each stage's end, read from the time stamps of
its outputs. The stages from synthesis to detailed routing are run 17's
(``runs/layout-run17.rst``).

==========================  ========  ===========  ==========================================
Stage                       Ended     Took         Result
==========================  ========  ===========  ==========================================
timing ECO                  01:16:23  17 min 45 s  1 buffer, 1 load split, 3 Vt swaps, 5 nets
                                                   routed in two rounds
final finishing             01:18:42  2 min 19 s
base sign-off               01:35:17  16 min 35 s  SIGNOFF PASS, 28 checks passed
base project checks, power  01:49:57  14 min 40 s  every check met
ECO 1 copy and synthesis    01:53:31  3 min 34 s
ECO 1 edit                  01:56:44  3 min 13 s   33 spares, 73 changed nets
ECO 1 route                 02:14:29  17 min 45 s  four rounds, 53, 8, 1 and 0 markers
ECO 1 final finishing       02:16:05  1 min 36 s
ECO 1 sign-off              02:34:28  18 min 23 s  SIGNOFF PASS, 29 checks passed
ECO 1 project checks        02:49:01  14 min 33 s  every check met
ECO 2 copy and synthesis    02:52:40  3 min 39 s
ECO 2 edit and shift step   03:00:26  7 min 46 s   20 spares, 2 returned, 49 changed nets
ECO 2 route, first try      03:09:30  9 min 4 s    check killed at 49 GB
ECO 2 route                 03:50:22  23 min 20 s  four rounds, 26, 9, 1 and 0 markers
ECO 2 final finishing       03:51:52  1 min 30 s
ECO 2 sign-off              04:12:45  20 min 53 s  SIGNOFF PASS, 29 checks passed
ECO 2 project checks        04:27:09  14 min 24 s  every check met
views                       04:36:01  8 min 52 s   16 arcs within 0.76 ps, 288 pins agree
==========================  ========  ===========  ==========================================

7 ECO 2 route and sign-off
==========================

The route rounds with the tiled check routed ECO 2's 49 changed nets in
four rounds. The checks found 26, 9, 1 and 0 markers between a changed net
and another net (route, patch, route, patch), and no held net had to be
released at a pin-access pad. The route stage read setup +5.0 ps at SS and
hold +0.7 ps at FF on its extraction.

ECO 2's sign-off run gave SIGNOFF PASS with 29 checks passed. Its frozen
check against ECO 1's final database found no change to ports, placement,
base layers, pins, pin order, outline or clock tree beyond the excepted
``spare_c05_r04_flop``, no cell added, moved or resized, and 51 nets
rerouted. The sign-off count includes the two nets of ECO 1's bit-0
spares that ECO 2 removed. Equivalence passed (6 of 6) against the
synthesized patched RTL, and the shift mode, which now times ``scan_en``,
met setup by 2.13 ns at SS and hold by 0.66 ps at FF. The following table
compares ECO 2 with the ECO 1 it was built on.

=========================  ===================  ===================
Figure                     ECO 1 (run 18)       ECO 2 (run 18)
=========================  ===================  ===================
Setup at SS, func          +3.95 ps             +4.97 ps
Hold at FF, both modes     +0.61 ps             +0.66 ps
Setup at SS, shift         +4.64 ns             +2.13 ns
Port skew (sign-off)       22.5 ps              25.1 ps
Nets rerouted              73 (against base)    51 (against ECO 1)
Wire                       388,664 um           389,242 um
Spares used                33                   51
=========================  ===================  ===================

The shift setup falls by 2.5 ns because ``scan_en`` is now timed from its
port with the 5 ns budget, where it was held by case analysis before. The
sign-off run timed 50,626 endpoints against ECO 1's 40,544, the scan
enables and clock-gate test enables among them.

8 ECO 2 project checks and views
================================

Every ECO 2 project check passed on its final database: SLVT share 8.26%
of 68,655 cells, 97.27% of 9,671 flops behind a clock gate, 24 chains
shifted (the longest 406 flops, the write-pending flop among them), no
unknown control output after reset on the patched RTL, port registers
within 22.5 ps of their clock's mean, idle power 12.1% and quarter load 64.5% of the full load at TT, and every check failed on its bad input in the base run. The sign-off port skew rose
from 22.5 to 25.1 ps because the ``axi_clk`` leaf that gained the
write-pending flop was routed again. ``make views`` built ECO 2's views
with its patched constraints and read them back: 16 model arcs agree with
the block within 0.76 ps, and the abstract, netlist and both models agree
on 288 signal pins.

9 Not run or open
=================

- No stage before the timing ECO ran in this run: they are run 17's. A
  single pass from an empty build folder has not been made at any commit
  that holds the load split.
- ECO 2's recorded sign-off run judged the bench of 0ed75be. The case
  ``nav_restart``, added at 49a8607, ran in ``make eco2-bench``, in a run
  of the lock, design, bench, mutants and coverage checks of ECO 2's
  configuration at that commit (all five passed, mutants 93.3% with 90.0%
  of the control mutants killed and the same four survivors as before),
  and in ECO 2's release run (section 10), for which ECO 2's patched copy
  was made again at 5514c91.
- The load split has served one net. ``repair_design`` is run once in
  each scene because on run 17's database it judged only the command
  scene; that behaviour was seen, not found in its documentation.
- The hold margins are thin: +1.43 ps on the base, +0.61 ps on ECO 1 and
  +0.66 ps on ECO 2, all at FF.
- The base and ECO 1 keep the one-box rule check and ECO 2 uses the tiled
  one until the base is built again. A later commit moved their shared
  procedures into ``flow/eco_markers.tcl``; rerun on this run's round-1
  databases, both checks and ECO 1's first patch round wrote the same
  reports as in this run.

10 Release runs
===============

``signoff run --release`` was run on the three configurations at commit
5514c91, in run 18's build folder, the base and ECO 1 side by side and
ECO 2 after them, four jobs each (``runs/signoff-release-1.2.txt``). ECO 2's
patched copy was made again first (``make eco2-src``), so its bench held
``nav_restart``. Each gave SIGNOFF PASS: the base with 29 checks passed, ECO
1 with 30 and ECO 2 with 30, the lock check passed in each.
