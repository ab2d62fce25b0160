=========================================================
Layout run 13: the frozen outline, ECO and recorded run
=========================================================

1 Run
=====

Run 13 took the synthesized netlist of run 12 (RTL of commit 482a9d0,
59,798 cells, 407 clock gates, 9,668 flops) through every later stage at
the frozen outline of 188.325 x 125.550 um, which the floorplan stage sets
since commit d573ced. The RTL has not changed since commit 482a9d0, and
the synthesis stage's input stamp of the checkout at commit 595cbd2 equals
the one that built this netlist, so ``make`` did not rebuild it. Floorplan
to global route ran on the scripts of commit d573ced, at one thread beside
run 12's detailed route; detailed route and finishing on the same scripts
(``flow/route.tcl`` and ``flow/finish.tcl`` are unchanged since) with
``make finish`` at 12 threads; the ECO and final finishing with ``make
final`` at commit 595cbd2. Run 12's ECO trials (``layout-run12``, section
7) ran beside the detailed route at two or three threads.

2 Stages
========

The following table gives the stage results; times are wall-clock.

================  ===========  ==========  ==========  ===========================
Stage             Time         SS setup    Hold        Cells, utilization
================  ===========  ==========  ==========  ===========================
floorplan                                              54.41%, die and core frozen
placement         8 min        0.0 ps                  58,886, 8.8% SLVT
clock tree        6 min        +0.1 ps     +14.5 SS    67,379, 61.0%
global route      26 min       -1.8 ps     +10.0 FF    no overflow, 503,609 um
detailed route    2 h 43 min   -10.8 ps    +0.9 FF     0 violations, 386,686 um
ECO               2 min        +5.8 ps     +4.6 FF     5 Vt swaps, routing kept
================  ===========  ==========  ==========  ===========================

The clock-tree stage read::

   clock     corner  flops     mean      min      max  port skew
   core_clk  ss    8901    473.0    457.0    504.4       31.4
   core_clk  ff    8901    275.7    264.4    314.4       38.7
   axi_clk   ss     767    466.9    458.9    476.8        6.2
   axi_clk   ff     767    278.1    271.2    284.8        6.7

The port skew of core_clk (the spread of the port registers) is larger
than run 12's 17.8 and 27.4 ps; see section 5. The global route read
-44.0 ps at SS setup before its repair. Detailed routing on M2 to M7
ended clean after 7 iterations (20,083, 2,765, 2,076, 54, 5, 5 and 0
violations) in 2 h 43 min at 12 threads, 26.7 GB at its peak. After
extraction its worst path ran from ``u_axi_regs.ed_threshold[480]``
(axi_clk) to ``u_classify.g_class[15].count_held[0]`` (core_clk) at
-10.8 ps, three endpoints in all, through 19 cells, most of them RVT.

3 ECO
=====

The ECO stage of commit 26a0667 (``make final``) made these Vt swaps on
the routed database, each kept only where it gains its endpoint and costs
the other corner no slack below zero::

   setup by Vt: _097320_ INVx1 R to L, count_held[0] of class 15 from -10.84 to 8.77 ps
   setup by Vt: _097588_ OA21x2 R to L, count_held[1] of class 13 from -7.08 to 13.46 ps
   setup by Vt: _098462_ AND3x1 R to L, count_held[0] of class 6 from -0.57 to 16.86 ps
   setup by Vt: _098088_ INVx1 R to L, count_held[1] of class 9 from 0.38 to 21.44 ps
   hold by Vt: u_classify.g_class[3].count_held[2] SDFHx1 L to R,
     hold at u_nav.nav_bss_q/SI from 0.88 to 11.41 ps
   no net changed, routing kept
   signal nets with a wire: 67624
   after ECO, extracted
     ss  setup  worst      5.8 ps   total        0.0 ps
     ss  hold   worst     10.1 ps   total        0.0 ps
     ff  setup  worst    180.4 ps   total        0.0 ps
     ff  hold   worst      4.6 ps   total        0.0 ps

Its TT session found 8 register clock pins over 54 ps, worst
``u_corr16.g_lag16_history.read_enable[0]/CLK`` at 106.25 ps, on the leaf
nets ``clknet_4_9__leaf_core_clk_regs`` and ``clknet_4_8__leaf_core_clk_regs``,
whose drivers' own slews are 17.8 and 23.7 ps: as in run 12, flops beside
the lag-16 SRAMs hang at the far end of a leaf net about 100 um long. That
repair needs new wiring, which the stage makes only with
``ECO_REROUTE=1``; it was not part of this run. The final finishing stage
filled the ECO's database and wrote the GDS and the picture.

The ECO stage of commit 5198676, which also keeps a hold swap only where
no other endpoint's hold at FF falls below zero, ran on the same routed
database in a build folder of its own and made the same five swaps with
the same figures.

4 Sign-off run
==============

The whole ``signoff run`` was made on the final layout at 8 jobs with
``--record``, from the checkout of commit 595cbd2, in 15 minutes; its
output is ``runs/signoff-run13.txt``. Verdict: SIGNOFF OPEN, 27 passed,
open: clocks. Slack passed in both modes at every corner (setup slack
5.755 ps, hold slack 4.627 ps), with electrical, equivalence, LVS, DRC (on
50 of 247 windows, as the command samples), IR drop, routing, gate
simulation, bench, mutants and coverage. The one open item is the clock
slew at TT, ``slew/func/TT`` and ``slew/shift/TT``: 6 of 9,668 clock pins
over 60 ps, worst 106.25 ps. The record check wrote its 14 figures to
``runs/signoff.csv`` (cell area 9,946.5 um2, wire length 386,687 um,
power 65.8 mW) and compared none.

5 Project checks
================

The project checks ran on the final database by the scripts directly
(the same commands as ``make checks``, ``make arrivals`` and ``make
power``), at commit 595cbd2.

==========================  ==================================================  ======
Check                       Result                                              Target
==========================  ==================================================  ======
outline                     die 188.325 x 125.550, core 183.978 x 121.230 um,   met
                            54.41% at the floorplan
SLVT share                  8.32% of 67,894 cells                               met
clock gating                97.29% of 9,668 flops                               met
scan chains                 24 chains shift, the longest 405 flops              met
four-state run              no control output unknown in 40,317 core_clk        met
                            cycles
port-register arrivals      core_clk 24.7 ps (SS), 31.9 ps (FF); axi_clk 6.6,   missed
                            8.6 ps (the ECO's extraction)
idle power, TT              11.9% of full load (3.024 of 25.434 mW)             met
4 of 16 channels, TT        64.5% (16.393 mW)                                   met
==========================  ==================================================  ======

The port register farthest from its clock's mean at FF is
``u_corr16.g_lag16_history.read_enable[0]``, the worst pin of the clock
slew miss: its late arrival and its slew have one cause, the long leaf
net. The sign-off command's own port checks passed.

6 ECO with new wiring
=====================

The ECO stage with ``ECO_REROUTE=1`` (commit 9d8dd3f, at 7 threads) ran on
a copy of this run's routed database after the sign-off run, to repair the
clock slew. After the same Vt swaps it put five BUFx12f leaf buffers beside
the far sinks of the two leaf nets (one for four sinks, four for one
each), and the repairs that followed left setup at +3.3 ps and FF hold at
+0.1 ps before routing; 12 cells were new or resized and 21 nets routed
again. Its detailed route then ended its first iteration after 38 minutes
with 2,321 violations, most of them metal spacing on M2 (1,788) and M1
(436), and its second iteration had brought them only to 2,246 at 90%
after 32 minutes, so it was stopped as not converging.

To find whether the changes caused those violations, the router was run
on this run's routed database with no change at all, at 14 threads: at
30% and 60% of its first iteration it read 861 and 1,372 violations,
against 888 and 1,436 for the ECO's, and it ended that iteration after 28
minutes with 2,225, all metal spacing: 436 on M1, 1,786 on M2 and 3 on
M3 (the ECO's: 436 and 1,788 on M1 and M2, 97 others). Nearly all of the
violations thus come from the router's second pass over a routed layout,
not from the 21 changed nets. That run was stopped after its first
iteration.
A repair that needs new wiring on this block therefore waits for a way to
route only the changed nets, or moves before detailed routing: the clock
slew miss into the clock-tree stage.
