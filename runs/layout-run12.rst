=====================================================
Layout run 12: idle clock gates and the prefix adder
=====================================================

1 Run
=====

Run 12 rebuilt the block from an empty build folder on commit 482a9d0,
with two RTL changes made after the freeze (specification, section 12):

- the unit clock gates and resets inside load conditions of the idle
  gating record, as its review left them (``idle-gating``, section 7);
- ``(* keep *)`` on the combined group generates of the prefix adder.

Run 10 gave both reasons. Its idle power at TT was 19.2% of full load
against 15% (``layout-run10``, section 6), and its only setup miss after
routing, -15.4 ps on 20 endpoints, ran from
``u_energy.accumulator_operand[0]`` through a chain of 25 cells (OR3,
AO221, AO222, then MAJ and OR cells bit by bit) to bits 37 and 39 of the
channel accumulators. The RTL writes that adder as a Kogge-Stone graph of
six levels, and mapping had folded it into a carry chain. A trial
synthesis with the generate and propagate nodes kept took that path at
placement from -11.2 ps to +216.6 ps, for 1,254 more cells. The review
then found that keeping every node also kept nodes that feed no sum bit,
and that a kept node on a pass-through position aliased an earlier level's
node, which synthesis joined with a buffer that drove nothing. Only the
combined generates below the top bit are kept, which on the 40-bit adder
alone gave 640 generic gates and 19 levels against 300 gates and 48
levels without the attribute.

The global-route stage also keeps a fifth of the slew and capacitance
limits in hand in its repair, because run 10's extraction put 16 clock-gate
enable nets up to 12% over the slew limit that the global-route
parasitics had met.

Every stage ran at 6 threads, detailed routing at 14, with CI and short
ECO trials at one or two threads beside it. The flow ran with ``make
finish`` in a build folder of its own.

2 Stages
========

The following table gives the stage results; times are wall-clock.

================  ===========  ==========  ==========  ===========================
Stage             Time         SS setup    SS hold     Cells, utilization
================  ===========  ==========  ==========  ===========================
synthesis         3 min                                59,798 (run 10: 58,794)
placement         8 min        0.0 ps                  58,916, 8.7% SLVT
clock tree        6 min        -9.6 ps     +13.4 ps    67,242, 60.4%
global route      10 min       -1.5 ps     +12.6 ps    no overflow, 504,323 um
detailed route    2 h 46 min   -0.9 ps     +11.1 ps    0 violations, 386,995 um
================  ===========  ==========  ==========  ===========================

The clock-tree stage read::

   clock     corner  flops     mean      min      max  port skew
   core_clk  ss    8901    455.7    442.1    478.2       17.8
   core_clk  ff    8901    265.3    252.0    294.8       27.4
   axi_clk   ss     767    452.0    444.3    465.7        7.7
   axi_clk   ff     767    269.0    262.4    276.4        7.3

Synthesis gave 407 clock gates (53 instantiated, 354 inferred) against
393, and 9,668 flops as before. The global route before repair read
-35.1 ps at SS setup and -4.7 ps at SS hold; its repair left -1.5 ps
(TNS -2.1 ps).

3 Detailed route
================

Detailed routing on M2 to M7 ended clean after 7 iterations, with 19,456,
2,679, 1,844, 34, 6, 3 and 0 violations, in 2 h 46 min at 14 threads
(28.2 GB at its peak). After extraction with the sign-off resistances the
routing stage's report read::

   detailed route, extracted
     ss  setup  worst     -0.9 ps   total       -1.7 ps
     ss  hold   worst     11.1 ps   total        0.0 ps
     ff  setup  worst    191.0 ps   total        0.0 ps
     ff  hold   worst     -0.0 ps   total       -0.0 ps

Against run 10 (-15.4 ps, TNS -154.5 ps) the accumulator paths no longer
bind. The finishing stage wrote the DEF, netlist, GDS and picture.

4 Outline
=========

The floorplan stage of this run still derived the outline from the
netlist, as it had done before the freeze. The larger netlist gave a die
of 189.135 x 126.090 um and a core of 184.788 x 121.770 um, against the
frozen 188.325 x 125.550 um and 183.978 x 121.230 um, and the floorplan
check fails on it. The stage now sets the frozen outline (commit d573ced).
On this run's netlist it then gives 54.41% utilization and meets every
floorplan target through placement. With the scripts of commit d573ced,
the same netlist was then taken through the global-route stage at the
frozen outline in a build folder of its own, at one thread: SS setup
-1.8 ps, SS hold +17.2 ps and FF hold +10.0 ps after repair, no overflow.
Its detailed route has not been run.

5 Sign-off run
==============

The finished layout was copied to ``final/`` by hand, since the ECO stage
was not run, and the whole ``signoff run`` was made on it at 8 jobs from
the checkout of commit 48bef20, without ``--record``, with a pending list
written before its result was known. Its check lines are in
``runs/signoff-run12.txt``. It found these misses, all small:

- slack, ``setup/func/SS``: -0.946 ps, from ``u_fft16.bin_channel[1]`` to
  ``u_corr64.g_channel[2].pointer[4]``, 2 of 20,159 endpoints;
- slack, ``hold/func/FF`` and ``hold/shift/FF``: -0.049 ps, from
  ``u_corr16.g_lag16_history.read_enable[0]`` to the lag-16 SRAM's
  ``ren_in``, one endpoint;
- electrical, ``slew/*/SS``: one pin, ``output4118/A``, at 0.338 ns
  against 0.32 ns;
- clocks, ``slew/*/TT``: 6 of 9,668 clock pins over 60 ps, worst
  ``u_corr16.g_lag16_history.read_enable[0]/CLK`` at 72.3 ps.

The ECO stage is meant for exactly these, but its detailed route takes
longer than the time that was left.

6 Project checks
================

The project checks ran on the finished layout by the scripts directly.
The floorplan check was given the finished database in place of the
floorplan database, because a ``make checks`` started first rebuilt the
floorplan stage of this build folder with the new frozen outline before it
was stopped, so its utilization line (60.10%) counts the cells after the
tree and repair and does not apply. The table gives the results.

==========================  ==================================================  ======
Check                       Result                                              Target
==========================  ==================================================  ======
outline                     die 189.135 x 126.090 um, core 184.788 x 121.770    missed
SLVT share                  8.33% of 67,662 cells                               met
clock gating                97.29% of 9,668 flops                               met
scan chains                 24 chains shift, the longest 405 flops              met
four-state run              no control output unknown                           met
port-register arrivals      core_clk 16.1 ps (SS), 15.0 ps (FF); axi_clk 7.5,   met
                            9.1 ps (routing stage's extraction)
idle power, TT              11.4% of full load (2.878 of 25.297 mW)             met
4 of 16 channels, TT        63.7% (16.104 mW)                                   met
==========================  ==================================================  ======

Against run 10 (19.2% idle), idle power fell in ``u_backoff`` from 1.310
to 0.370 mW, in ``u_nav`` from 0.946 to 0.538 mW, in ``u_axi_regs`` from
0.683 to 0.239 mW, in ``u_classify`` from 0.190 to 0.103 mW and in
``u_timebase`` from 0.110 to 0.028 mW. ``u_nav`` and ``u_axi_regs`` still
draw as much in idle as at full load, partly because their port registers
load in every cycle.

7 Not run
=========

The ECO stage, the final finishing stage and a recorded sign-off run were
not made on this layout, and no detailed route was made at the frozen
outline.
