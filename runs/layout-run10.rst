==================================================
Layout run 10: clean rebuild, routing and sign-off
==================================================

1 Run
=====

Run 10 rebuilt the frozen RTL (commit 16ec400) from an empty build folder
with ``make final``, on the scripts of commit 96d4bf7. The stages up to the
clock tree were run by the checkout of commit f6ba93d, whose scripts for
those stages are the same; from global routing on, the split of global and
detailed routing into stages of their own (commit 96d4bf7) was in use.
Every stage ran at 8 threads, detailed routing at 12. Nothing else ran on
the machine during the first detailed route; during the second, the power
estimate of section 6 ran beside it at two threads and low priority. The figures below were read off the
stage reports and logs named with them.

2 Stages and times
==================

Times are wall-clock, from the end of one stage's database to the next.

================  ===========  ============================================
Stage             Time         Report
================  ===========  ============================================
synthesis         3 min        ``synth/synth_stat.txt``
floorplan, grid   under 1 min  ``floorplan/floorplan.rpt``
placement         6 min        ``place/timing.rpt``, ``place/cells.rpt``
clock tree        5 min        ``cts/timing.rpt``, ``cts/cells.rpt``
global route      10 min       ``groute/groute.rpt``, ``groute/groute.log``
detailed route    2 h 50 min   ``route/route.rpt``, ``route/route.log``
================  ===========  ============================================

The global-route stage ran beside a CI run of 8 threads, which slowed it.

3 Placement and clock tree
==========================

Placement gave 58,037 cells (taps, end caps and SRAMs left out), 9,668
flops, 393 clock gates and 7.7% SLVT, with SS setup at -11.2 ps (TNS
-125.6 ps) on placement parasitics and ideal clocks. The clock tree stage
(``cts/timing.rpt``) read, with propagated clocks::

   ss  setup  worst    -13.6 ps   total     -217.3 ps
   ss  hold   worst     10.8 ps   total        0.0 ps
   ff  setup  worst    188.9 ps   total        0.0 ps
   ff  hold   worst      9.3 ps   total        0.0 ps

   clock     corner  flops     mean      min      max  port skew
   core_clk  ss    8901    445.2    429.1    464.5       17.8
   core_clk  ff    8901    260.9    245.2    278.3       14.3
   axi_clk   ss     767    446.1    434.8    452.1       11.3
   axi_clk   ff     767    269.4    262.3    277.7        8.3

The SRAM clock pins, hung on the register tree after it was built, arrive
40 to 54 ps before the mean at SS and 18 to 28 ps at FF. The tree and its
repairs brought the design to 65,825 cells, 3,283 of them clock buffers,
at 59.9% of the core.

These figures equal those of run 9 to the last digit, as the flow repeats
exactly at a fixed thread count.

4 Global route
==============

With the stage's layer adjustments (M2 0.50, M3 0.40, M4 0.30, M5 to M7
0.15), the global route ended without overflow::

   Layer         Resource        Demand        Usage (%)
   M2              331893        166461           50.16%
   M3              529936        218843           41.30%
   M4              476166        157059           32.98%
   M5              617975         74549           12.06%
   M6              438975         48041           10.94%
   M7              471762          4164            0.88%

On global-route parasitics the slack table of ``groute.rpt`` read::

   global route
     ss  setup  worst    -43.6 ps   total    -7745.4 ps
     ss  hold   worst      2.1 ps   total        0.0 ps
     ff  setup  worst    184.6 ps   total        0.0 ps
     ff  hold   worst     -3.1 ps   total       -3.1 ps
   global route, repaired
     ss  setup  worst    -28.1 ps   total     -516.0 ps
     ss  hold   worst     13.1 ps   total        0.0 ps
     ff  setup  worst    182.0 ps   total        0.0 ps
     ff  hold   worst      9.9 ps   total        0.0 ps

Repair inserted 297 buffers, resized 376 cells (310 of them to another
Vt) and inserted 170 hold buffers; setup was not fully repaired
(RSZ-0062), which is within the stage's bar of -50 ps.

5 Detailed route
================

Violations after each iteration, from ``route.log``:

=========  ==========  ===========
Iteration  Violations  Time
=========  ==========  ===========
0              19,224  30 min
1               2,805  51 min
2               1,935  45 min
3                  76  29 min
4                   5  9 min
5                   5  under 1 min
6                   0  4 min
=========  ==========  ===========

The route ended clean after 2 h 50 min, 380,346 um long with 684,114
vias, at a peak of 27.9 GB.

Most of the violations of the first passes lie on M2 (end-of-line keep-out,
shorts and spacing), where the global route used half the derated
capacity and 392,705 of the 705,394 vias land. The first
three iterations took two hours of the 2 h 50 min.

That first detailed route was lost: a script of this run that was to stop
the flow before the ECO stage matched its own command line, stopped the
make during the extraction that follows routing, and make deleted the
routing stage's database as an unfinished target. The stage was started
again at once from the unchanged global-route database, at the same 12
threads.

6 Power on the clock-tree netlist
=================================

While the second detailed route ran, ``scripts/power_estimate.py`` (two
threads, low priority) estimated standard-cell power at TT from the
netlist of the clock-tree database, with the bench's workload, idle and
quarter runs passing at gate level. It gave 24.645 mW at full load,
4.743 mW idle (19.2%, against 15%: missed) and 62.3% with 4 of 16
channels (met), the same ratios as the finished netlist of run 8. In idle,
``u_backoff`` (1.310 mW), ``u_nav`` (0.946 mW), ``u_axi_regs`` (0.683 mW),
``u_corr16`` (0.593 mW) and ``u_corr64`` (0.461 mW) draw most; the first
three draw as much as at full load. The flop groups that draw most in idle
are clocked in every cycle without toggling: ``u_nav.record_valid``
(64 flops), and in ``u_backoff`` the engines' ``access``, ``phase`` and
``held``, ``mac_class``, ``mac_req_q``, ``draw_select`` and
``grant_state``, with ``u_classify``'s ``class_now`` and
``u_timebase.now``. The fifteen groups of the report's idle table draw
about 0.5 mW together, half of the 1.04 mW by which idle misses; the rest
of the miss lies in the clock tree and the logic of those units. Gating
these registers is an RTL change, left for after this run, with this
report as its reason.

7 Second detailed route
=======================

The second detailed route, from the same global-route database at the same
12 threads, repeated the first: the same violation count after every
iteration (19,224, 2,805, 1,935, 76, 5, 5, 0), 380,346 um, and 2 h 50 min
(``make finish`` took 170 min 34 s in all, with extraction and
finishing). After extraction with the sign-off resistances,
``route/route.rpt`` read::

   detailed route, extracted
     ss  setup  worst    -15.4 ps   total     -154.5 ps
     ss  hold   worst      2.6 ps   total        0.0 ps
     ff  setup  worst    184.0 ps   total        0.0 ps
     ff  hold   worst      1.9 ps   total        0.0 ps

The 20 failing endpoints all start at ``u_energy.accumulator_operand[0]``,
which feeds the accumulators of all 16 channels, and end at bits 37 and 39
of those accumulators (``route/setup_ss.rpt``). The finishing stage placed
266,961 fillers, found VDD and VSS connected (PSM-0040) and wrote the
DEF, netlist, GDS and picture.

8 Sign-off run
==============

The finished layout was copied to ``final/`` and the whole ``signoff run``
made on it at 8 jobs, before the ECO stage. Its first run (15 min 35 s)
failed only on the rows of the earlier pending list under which nothing
failed any more, which the command asks to remove, and on two real
misses:

- slack, ``setup/func/SS``: -0.015372 ns, from
  ``u_energy.accumulator_operand[0]`` to
  ``u_energy.g_channel[1].accumulator[39]``; 20 of 20,145 endpoints miss,
  by 0.1545 ns in all.
- electrical, ``slew/func/SS`` and ``slew/shift/SS``: 16 pins over, worst
  a clock-gate enable at 0.3589 ns against 0.32 ns.

Its figures: 58,787 synthesized cells, die 23,644 um2, core 22,304 um2,
cell area 9,690.9 um2, wire 380,350 um, power 65.191 mW (SRAMs included),
hold slack +1.995 ps, 40,508 timed endpoints. With the pending list
rewritten to those two misses and the idle power target, the run was made
again with ``--record``:

   SIGNOFF OPEN bromyard_lbt (not signed off): 26 passed; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

It took 15 min 0 s and gave the same figures, now in ``runs/signoff.csv``.
Every other check passed: among them design, bench, coverage and mutants,
gate simulation, equivalence of the RTL and of both netlists, structure,
crossings, placement, macros, grid, routing, power, IR drop, DRC (the deck
on 50 of the die's 247 windows, the SRAMs as black boxes), the LVS that
traces the GDS's metal and vias to the cells' pins (the kit has no LVS
deck), corners, parasitics, clocks and the constraint checks. Antenna is
not applicable, since the kit has no antenna rules. The check lines and
the open items are in ``runs/signoff-run10.txt``.

9 Project checks on the final database
======================================

- ``scripts/check_floorplan.py`` on the floorplan and the final database:
  every target met, die and core equal to the frozen outline, no signal
  wire above M7. Its first run on a routed database could not read the
  wires (the wire-shape iterator is not in OpenROAD's Python binding) and
  exited 2; it now reads them through the wire decoder.
- SLVT share 7.70% of 66,292 cells (at most 25%).
- 94.00% of 9,668 flops behind a clock gate (at least 90%).
- 24 chains shift, the longest 405 flops, each on one clock.
- No control output unknown in 40,317 core_clk and 20,157 axi_clk cycles
  after reset (Icarus, four-state).
- Port-register arrivals on the routed database and its extraction
  (``make arrivals`` with ``ARRIVAL_ODB`` and ``ARRIVAL_SPEF`` set to the
  routing stage's): core_clk 17.8 ps at SS and 13.6 ps at FF, axi_clk
  12.8 ps and 12.4 ps, all within 30 ps.
- Standard-cell power at TT from the final netlist, with the workload,
  idle and quarter runs passing at gate level: 24.750 mW at full load,
  4.750 mW idle (19.2%, missed) and 15.422 mW with 4 of 16 channels
  (62.3%, met).

10 ECO stage
============

``make eco`` then ran the ECO stage (``flow/eco.tcl``) once on the routed
database, reading the routing stage's extraction. Its setup repair, which
sizes and swaps Vt only, left the worst slack at -15.372 ps over 11
passes (20 endpoints, 2 cells resized) and then stopped after 68 s with::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'rebuffer5879/Y' and net 'net5852' at grid (123405, 93765): found route
   to 1 pins, expected 2

``net5852`` is driven by a buffer that timing repair inserted at global
route. The stage wrote no database, so ``make final``, and with it ``make
signoff`` from a clean checkout, stops at the ECO stage as the scripts
stand; the sign-off run of section 8 was made on the finished layout,
copied to ``final/`` by hand.

11 ECO stage, later attempts
============================

The ECO stage was reworked and run three more times on the same routed
database, at 8 threads. The fourth attempt ran the script of commit
a6a6591, the second and third ones earlier states of it. The following
table gives what each attempt changed and where it stopped.

=======  =============================================  =============================================
Attempt  Change to the stage                            Outcome
=======  =============================================  =============================================
2        global route of every net before repair,       repair_design added 16 buffers and resized 6
         buffering allowed                              cells (11 slew nets); setup repair could not
                                                        buffer (EST-0027, RSZ-0075), -15.4 ps stayed;
                                                        detailed route stopped after 13 min with
                                                        DRT-1231 on
                                                        ``u_corr16.g_channel[1].pointer[1]/D``
3        global-route estimate read under the           ``estimate_parasitics -global_routing``
         extraction                                     stopped with RSZ-0074 on net ``_052110_``
4        placement estimate under the extraction,       setup -15.4 to -13.5 ps (TNS -154.5 to
         nets of cells within 1 um of a changed cell    -109.2 ps) with 1 buffer and 6 cells
         routed again, and up to three routing          resized; 26 cells changed, 41 nets and 236
         attempts that reroute a pin's net after        neighbour nets routed again; DRT-1231 on the
         DRT-1231                                       same pin, then on
                                                        ``u_pfb.history_i[1][6]/D`` (net
                                                        ``sample_i[6]``); the third attempt was at
                                                        60% of its first pass, with 5,946
                                                        violations after 21 min, when it was stopped
=======  =============================================  =============================================

Neither pin that lost its access point lay beside a changed cell, so the
rerouting of neighbouring nets was dropped again. Rerouting the failing
pin's net did clear that pin: the second routing attempt passed it and
stopped on another. A ``pin_access`` run on the legalized database of
attempt 4 found a preferred access point on every signal pin, so the
failing pins cannot be found ahead of the router. The fourth attempt was
stopped to free the machine for run 12's detailed route; the extraction
of attempt 4 was not reached, so its slack after routing is unknown.
The stage now swaps Vt first, which needs no new wiring, keeps the global
routes of the routed database (incremental global route), and routes only
when a net changed.

