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

7 ECO stage on the routed database
===================================

The ECO stage was reworked on this layout's routed database afterwards
(commit 26a0667), in a build folder of its own, at two or three threads
beside the detailed route of run 13. Its trials, in order:

- With a TT session of its own (``flow/clock_slew.tcl``), the stage lists
  the register clock pins over 54 ps at TT: the six pins of the sign-off
  miss, all on ``clknet_4_8__leaf_core_clk_regs``, a register-tree leaf
  net that runs 110 um from its driver at (101, 56) um to flops beside the
  lag-16 SRAM at (13 to 41, 38 to 50) um. Its driver's own slew is
  20.4 ps, so the wire dominates. The stage inserted one BUFx12f at the
  centre of those sinks, and the repairs that followed found FF hold at
  +4.3 ps. Its detailed route then reached 30% of the first iteration in
  27 minutes with 858 violations and 22 GB, beside run 13's detailed
  route at 26 GB, and was stopped before memory ran out. A detailed route
  of a changed layout thus costs most of a full one on this block.
- All repairs inside one incremental global route, so that only changed
  nets would get new guides: repair_design stopped with RSZ-0074 on a net
  whose guide reaches one of its two pins, as on run 10's database.
- Vt swaps only, which keep every footprint and pin: repair_timing's Vt
  swaps inside an incremental global route (without which they had
  crashed on run 10's database) met setup, but the global route's end
  removed the wires of the two nets of the swapped cell (``_003483_`` and
  ``_013600_``). The extraction then found no wire on them, hold read
  -3.7 ps at FF, and the layout would have had two opens. The stage now
  checks that every signal net with two pins or more has a wire before it
  writes its database (``flow/check_wires.tcl``); on that database with
  one wire removed the check failed and named the net.
- Vt swaps one by one with ``replace_cell``, outside any global route,
  each kept only if it gains its endpoint and costs the other corner no
  slack below zero: setup on the worst path's combinational cells,
  towards faster flavours; hold on the worst path's cells, towards slower
  flavours, registers last; slew on each violating pin's driver.

The last form ran end to end. Its report read::

   setup by Vt: _058638_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L,
     setup at u_corr64.g_channel[2].pointer[4]$_DFF_P_/D from -0.95 to 30.25 ps
   hold by Vt: u_corr16.g_lag16_history.read_enable[0]$_DFF_P_
     SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold at the lag-16 SRAM's
     ren_in from -0.05 to 10.55 ps
   hold by Vt: u_corr16.g_lag16_history.write_enable[0]$_DFF_P_ (the same),
     hold at wen_in from 0.63 to 11.23 ps
   slew by Vt: scan_out_20_buffer BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL,
     slew at output4118/A from 338.4 to 307.2 ps
   cells with a new Vt only: 4, cells added or resized: 0
   no net changed, routing kept
   signal nets with a wire: 67396
   after ECO, extracted
     ss  setup  worst      1.0 ps   total        0.0 ps
     ss  hold   worst     11.1 ps   total        0.0 ps
     ff  setup  worst    191.0 ps   total        0.0 ps
     ff  hold   worst      1.4 ps   total        0.0 ps
   clock-pin slew at TT after the ECO: 6 of 9675 register clock pins over
     54 ps, worst 72.12 ps

The clock-slew miss needs a buffer, and so new wiring: the stage makes
that repair, and the other repairs that need new wiring, only with
``ECO_REROUTE=1``, which has not yet run through its detailed route. The
final finishing stage then filled the ECO's database and wrote its GDS.

The whole ``signoff run`` was then made on that final layout at 2 jobs,
without ``--record``, from the checkout of commit 26a0667, in 32 minutes
(``runs/signoff-run12-eco.txt``). Setup, hold in both modes and slew
passed: setup slack 1.042 ps, hold slack 1.36 ps. The clock slew at TT
(72.12 ps on the same 6 pins) and the record's cell area stayed open. The
verdict was FAIL, because the pending rows for setup, hold and slew, written
for the layout before the ECO, no longer matched a failure.

8 Not run
=========

No recorded sign-off run was made on this layout, and no detailed route
was made at the frozen outline in this run's build folder.
