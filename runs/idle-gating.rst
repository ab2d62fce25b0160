==========================================
Idle power: clock gates on the idle units
==========================================

1 Cause
=======

Run 10 missed the idle target at TT: 4.743 mW idle against 24.645 mW at full
load on the clock-tree netlist (19.2% against 15%). In idle, ``u_backoff``,
``u_nav`` and ``u_axi_regs`` drew as much as at full load, and 580 flops
were clocked in at least half of the idle cycles, nearly all without
toggling. The largest groups of the estimate's flop table were::

   Group                             Unit        Flops  Clocked / cycle  Toggles / cycle  Power mW
   u_nav.record_valid[]              u_nav          64            1.000           0.0000    0.0810
   u_backoff.g_engine[].access[]     u_backoff      32            1.000           0.0000    0.0410
   u_backoff.mac_class[]             u_backoff      32            1.000           0.0000    0.0410
   u_classify.g_class[].class_now[]  u_classify     32            1.000           0.0000    0.0410
   u_timebase.now[]                  u_timebase     32            1.000           0.0000    0.0403

Sorted by cell kind, the idle figure was mostly clock tree: 3.589 mW in
clock buffers, 0.727 mW in flops, 0.078 mW in clock gates and 0.350 mW in
logic. On the final netlist of run 10, 2.5 mW of root-tree buffers fed
only clock-gate clock pins, largely the leaf-balancing delay buffers that
the clock-tree stage places ahead of each gate on the root, and 1.0 mW fed
only ungated flops. So both the ungated flops and the 248 gates on the two
root clocks held idle up.

The synthesized netlist shows why the flops were ungated. The
``clockgate`` pass of ``flow/synth.tcl`` takes a register only when its
enable overrides its synchronous reset, and only in groups of at least
four flops sharing one enable. ``record_valid``, ``busy_flag``,
``class_now``, ``now`` and the NAV queue counters had a reset over their
enable. The engine registers ``access``, ``phase``, ``held`` and
``grant_state`` fell into groups of one or two flops per engine. The east
output registers, the NAV and AXI port registers and the bank-gate enables
of the energy detector and correlators were rewritten in every cycle.

2 Fix
=====

The following table lists the changes. None changes a cycle at the ports,
and no register is renamed.

====================  ===============================================  ============================================================
File                  Registers                                        Change
====================  ===============================================  ============================================================
lbt_timebase.sv       ``now``, ``phase``                               reset inside the load condition
lbt_nav.sv            ``record_valid``, ``busy_flag``,                 reset or clear inside the load condition
                      ``scan_found``, ``scan_address``
lbt_nav.sv            ``nav_duration_q``, ``nav_channel_q``,           load with ``nav_valid``, as they are read only with
                      ``nav_bss_q``                                    ``nav_valid_q``
lbt_nav_queue.sv      entries, ``occupied``, pointers                  unit gate ``u_queue_clock_gate`` on reset, push or pop
lbt_classify.sv       ``class_state``, observations, slot decisions    unit gate ``u_class_clock_gate`` on reset, strobe, decision
                                                                       or a disabled channel whose class is not 11
lbt_backoff.sv        engines, ``draw_select``                         unit gate ``u_engine_clock_gate``, stopped when no channel
                                                                       is enabled and every engine is idle
lbt_backoff.sv        ``mac_class``, ``mac_grant``                     load only when ``class_state`` or ``grant_state`` differs
lbt_axi_regs.sv       configuration registers                          unit gate ``u_config_clock_gate`` on reset or AWREADY
lbt_axi_regs.sv       ``write_word``, ``wdata_q``, ``wstrb_q``,        load while their valid is high, which the master holds
                      ``read_word``                                    until the handshake
lbt_energy.sv,        ``g_channel[].gate_enable``                      one shared load on reset or a change of any next value
lbt_corr.sv
====================  ===============================================  ============================================================

The unit gates put the register-group gates of their units beneath them,
so that the delay buffers that the clock-tree stage places ahead of those
gates stop with the unit. ``mac_req_q`` still samples its pins in every
cycle. A gate enable from ``mac_req_valid`` would take time from the east
input budget, where the clock-tree stage of run 10 already reported
``u_backoff.mac_req_q[2]`` as its worst endpoint during repair.

3 Runs
======

Both netlists were built from an empty build folder through the clock tree
(``make cts``, four threads) with the scripts of commit 2997d4d, once from
the RTL of that commit and once from this RTL. The power estimate ran on
each clock-tree database with four threads::

   python3 scripts/power_estimate.py --odb build/flow/cts/bromyard_lbt.odb \
       --case-dir tests/cases --out build/power/cts --threads 4

The rebuilt netlist of commit 2997d4d repeated run 10 at the clock tree to
the last digit (SS setup -13.6 ps, port spread 17.8 ps) and gave the same
power as the run 10 record (24.645 mW and 4.743 mW). The bench passed all
three load cases on both netlists.

4 Results
=========

The following table gives the standard-cell power at TT on the clock-tree
netlist, in mW. The SRAM macros draw 27.8 mW in every case in both.

===============  ========  ======  =======  ========  ======  =======
Unit             Before                     After
---------------  -------------------------  -------------------------
\                workload  idle    quarter  workload  idle    quarter
===============  ========  ======  =======  ========  ======  =======
u_sample_in         0.370   0.045    0.370     0.307   0.043    0.306
u_pfb               4.183   0.017    4.171     4.474   0.018    4.462
u_fft16             2.933   0.028    2.904     2.988   0.030    2.963
u_energy            1.000   0.215    0.436     1.072   0.264    0.485
u_corr16            4.403   0.593    1.597     4.359   0.521    1.516
u_corr64            4.053   0.461    1.420     3.901   0.548    1.461
u_classify          0.188   0.190    0.189     0.097   0.097    0.097
u_nav               0.947   0.946    0.947     0.325   0.324    0.325
u_timebase          0.110   0.110    0.110     0.102   0.102    0.102
u_backoff           1.304   1.310    1.309     1.653   0.193    1.655
u_axi_regs          0.683   0.683    0.683     0.214   0.214    0.214
rest                4.471   0.146    1.221     4.940   0.081    1.712
standard cells     24.645   4.743   15.358    24.433   2.434   15.298
===============  ========  ======  =======  ========  ======  =======

The following table gives the two ratios against their targets.

==================  ========  =======  ========  ======
Ratio               Before %  After %  Target %  Result
==================  ========  =======  ========  ======
idle / workload         19.2     10.0        15  met
quarter / workload      62.3     62.6        70  met
==================  ========  =======  ========  ======

By cell kind, idle fell from 4.743 to 2.434 mW: clock buffers 3.589 to
1.899 mW, flops 0.727 to 0.167 mW, clock gates 0.078 to 0.039 mW and
logic 0.350 to 0.330 mW. The flops clocked in at least half of the idle
cycles fell from 580 to 105. The units are found for unnamed cells by
their loads, and the clock tree is built anew, so its buffers move between
units. This is why ``u_energy`` and ``u_corr64`` read higher in idle,
although their gate-enable flops went from 0.0205 mW each to 0.0000 mW.

The clock-tree stage of this RTL read::

   ss  setup  worst     -2.0 ps   total       -2.3 ps
   ss  hold   worst     12.1 ps   total        0.0 ps
   ff  setup  worst    191.1 ps   total        0.0 ps
   ff  hold   worst      9.5 ps   total        0.0 ps

   clock     corner  flops     mean      min      max  port skew
   core_clk  ss    8917    450.4    433.9    471.4       21.0
   axi_clk   ss     767    450.6    441.1    456.5        8.5

against -13.6 ps, +10.8 ps, +188.9 ps, +9.3 ps and a core_clk port spread
of 17.8 ps before. The tree grew from 3,283 to 3,802 buffers, the design
from 65,825 to 66,149 cells, and utilization after the tree from 59.9% to
60.5%. Synthesis gives 415 clock gates (393 before) and 9,684 flops (9,668
before), since the bank-gate enables of the two correlators no longer merge.

5 Function checks
=================

``make ci-function`` passed on this RTL: lock, design, bench (16 of 16,
333.3 Msps, NAV update to grant drop in 3 cycles), coverage, and mutants
with 26 of 30 and 18 of 20 caught, against 27 of 30 and 18 of 20 in run 10.
The new survivor is ``rst`` stuck at 1 in ``gate_next`` of ``u_corr64``,
which keeps a channel bank clocked while its channel is disabled. Its only
effect is that the detect flag of a disabled channel clears at a strobe.
That flag is cleared again at the first strobe after the channel is
enabled, before any whole-slot decision reads it, so no bench run can show
the mutant. The four-state run (``scripts/four_state_sim.py``) found no
unknown control output in 40,317 core_clk and 20,157 axi_clk cycles.

6 Not run
=========

Global and detailed routing, finishing, the ECO and the whole sign-off run
were not made on this RTL, so the idle figure of the final netlist, setup
after routing, the port arrivals on the routed layout, slew and the
equivalence checks are not measured.

7 Review
========

The changes were reviewed against the RTL (design review, cases G1 to G5),
with the old and new RTL simulated side by side on random traffic for
305,000 cycles in six runs, resets included, without a mismatch. Three
changes were withdrawn on its findings, and their savings are part of the
10.0% above:

- the channel-bank gate enables of ``lbt_energy`` and ``lbt_corr``, written
  only on a change (G1), which put about eight logic levels in front of
  the block's tightest enable paths for 0.06 mW;
- the NAV and AXI port registers loaded only with their valid (G2), which
  put port registers under a gate fed from their own pin;
- ``mac_class`` and ``mac_grant`` loaded only on a change (G3), which gave
  the east outputs a 48-bit comparator as a second load.

The withdrawal of G1 also removes the mutant survivor of section 5. The
``core_reset`` run now also resets the core with the engine and class
clocks stopped (G4). Run 12 builds the reviewed RTL through the whole flow,
and its record gives the idle figure of the final netlist.
