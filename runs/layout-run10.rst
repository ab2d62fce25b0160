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
the machine during detailed routing. The figures below were read off the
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

7 Finishing and sign-off
========================

Not run yet when this section was written: the second detailed route was
still running.
