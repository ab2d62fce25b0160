=======================================
Power trial at TT on the placed netlist
=======================================

1 Run
=====

The estimate was made on the trial placement ``build/flow/place/bromyard_lbt.odb``
written at 2026-12-22 01:57:10 UTC, when the repository stood at commit
74706ef. Its netlist was synthesized from the RTL of that commit, as the 16
``u_backoff.grant_state`` flops that 74706ef adds in front of the
``mac_grant`` port register show.
It contains 57,520 standard cells, 9,668 scan flops, 393 clock gates and
the seven SRAM macros. The database was copied before the run, and the
three load cases were taken from the same commit (section 5). The
following commands were run from the repository root.

.. code-block:: sh

    out=build/power/place_0157
    mkdir -p $out/input
    cp -p build/flow/place/bromyard_lbt.odb $out/input/
    for run in workload idle quarter; do
        mkdir -p $out/cases/$run
        for file in stim expect; do
            git show 74706ef:tests/cases/$run/$file.hex > $out/cases/$run/$file.hex
        done
    done
    python3 scripts/power_estimate.py --odb $out/input/bromyard_lbt.odb \
        --case-dir $out/cases --out $out

The script writes the netlist from the database with ``write_verilog``,
makes functional cell models from the TT Liberty files of the LVT, RVT and
SLVT flavours with Yosys, and takes the clock-gate and SRAM models from
``tb/models``. Verilator builds the committed testbench, unchanged, under a
small harness, which dumps a VCD of the block's cell pins from 5,000 ns to
45,000 ns of each run. That window starts well after the core reset, the
clear sequence (accepting from cycle 275) and the configuration writes
(last at cycle 210), and has the same length in all three runs. The harness
stops the simulation at the end of the window, so the bench verdict comes
from a second run of the same binary without the dump. OpenROAD then reads
the TT libraries and the SRAM views, the database, the functional SDC and
the VCD, estimates parasitics from placement, and reports power for the
design and for every instance. Every run used at most four threads.

Synthesis flattened the design, and 47,515 of the 57,527 instances carry
generated names (``_105144_``, repair buffers), so an instance-name prefix
finds the unit of a flop but not of most logic. Each unnamed cell is
therefore given the unit that most of its loads belong to, and failing
that the unit of most of its drivers. Scan pins are not followed.

There is no clock tree yet, so both clocks are ideal and every clock pin
sees an ideal edge. The parasitic estimate skips ideal clock nets, so the
clocks are propagated while it runs, which gives the gated clock nets their
placed wire load. The two root clock nets are driven from ports, which
``report_power`` does not count, so their switching is computed as the full
net capacitance charged once a period at 0.7 V.

2 Tool output
=============

Every pin of the netlist received activity from the VCD in each run.

::

    Annotated 215851 pin activities.
    vcd         215851
    unannotated     0
    root clock net core_clk  1103.0 fF   0.540 mW
    root clock net axi_clk    277.8 fF   0.068 mW

The design power of the workload and idle runs was reported as follows, in
watts.

::

    workload
    Sequential           3.0334e-03 5.8492e-04 2.7750e-05 3.6460e-03   9.5%
    Combinational        2.8500e-03 3.3460e-03 6.7867e-05 6.2639e-03  16.3%
    Clock                1.7300e-04 5.5812e-04 1.1233e-06 7.3224e-04   1.9%
    Macro                2.6943e-02 0.0000e+00 9.0230e-04 2.7846e-02  72.4%
    Total                3.2999e-02 4.4891e-03 9.9902e-04 3.8487e-02 100.0%

    idle
    Sequential           6.9794e-04 5.5558e-07 2.8337e-05 7.2683e-04   2.5%
    Combinational        6.2153e-06 5.0232e-06 1.0544e-04 1.1668e-04   0.4%
    Clock                7.6440e-05 1.3061e-06 1.1349e-06 7.8881e-05   0.3%
    Macro                2.6900e-02 0.0000e+00 9.0230e-04 2.7802e-02  96.8%
    Total                2.7680e-02 6.8848e-06 1.0372e-03 2.8725e-02 100.0%

The bench passed all three runs on the placed netlist.

::

    SUMMARY workload: 100001 cycles, 33222 samples (33222 accepted), ... 0 errors
    BENCH PASS
    SUMMARY idle: 45001 cycles, 14888 samples (14888 accepted), ... 0 errors
    BENCH PASS
    SUMMARY quarter: 60001 cycles, 19888 samples (19888 accepted), ... 0 errors
    BENCH PASS

3 Results
=========

The following table gives the totals of each load case in mW. The SRAM
figures come from the typical-only views and are estimates.

========  ========  =========  =======  ======  ===============  ===========
Run       Internal  Switching  Leakage  Cells   Root clock nets  SRAM macros
========  ========  =========  =======  ======  ===============  ===========
workload     6.056      4.489    0.097  10.642            0.609       27.846
idle         0.781      0.007    0.135   0.922            0.609       27.802
quarter      3.949      2.633    0.100   6.683            0.609       27.813
========  ========  =========  =======  ======  ===============  ===========

The following table gives the standard-cell power of each unit in mW, and
its share of the workload figure in the two lighter cases.

===============  ======  ========  ======  =======  ======  =========
Unit             Cells   workload  idle    quarter  idle %  quarter %
===============  ======  ========  ======  =======  ======  =========
u_sample_in         175     0.148   0.014    0.148     9.6       99.7
u_pfb             6,071     2.451   0.017    2.439     0.7       99.5
u_fft16           8,237     1.781   0.034    1.762     1.9       98.9
u_energy          5,965     0.587   0.037    0.191     6.3       32.5
u_corr16          9,485     2.360   0.042    0.665     1.8       28.2
u_corr64         10,730     2.623   0.079    0.779     3.0       29.7
u_classify        2,632     0.052   0.054    0.053   103.9      103.0
u_nav             4,439     0.234   0.233    0.234    99.9      100.3
u_timebase          238     0.050   0.050    0.050   100.0      100.0
u_backoff         6,443     0.252   0.258    0.257   102.3      101.8
u_axi_regs        2,955     0.067   0.066    0.067    99.7       99.8
rest                150     0.038   0.038    0.038   100.0      100.0
standard cells   57,520    10.642   0.922    6.683     8.7       62.8
===============  ======  ========  ======  =======  ======  =========

The rest holds the core and AXI reset trees, the event synchronizers and
the registered channel enables. The SRAM macros draw 27.8 mW in every case,
72.4% of the workload total that the tool reports. Their views charge about
5.5 mW to each 1R1W macro and 2.8 mW to each 256x64 macro whether it is
accessed or not, against 1.5 mW and 2.0 mW in the specification's IR
budget.

The following table compares both ratios with the specification's targets,
once for the cells alone and once with the root clock nets added to both
cases.

==================  =========================  ==========  ========  ======
Ratio               Counted                    Estimate %  Target %  Result
==================  =========================  ==========  ========  ======
idle / workload     cells                             8.7        15  met
idle / workload     cells and root clock nets        13.6        15  met
quarter / workload  cells                            62.8        70  met
quarter / workload  cells and root clock nets        64.8        70  met
==================  =========================  ==========  ========  ======

4 Where the power goes
======================

At 4 of 16 channels the energy detector and the two correlators fall to
28% to 33% of their workload power, close to the 25% of the enabled
channels. The classifier, NAV decoder, backoff engines and registers do not
depend on the channel count. The front end (u_sample_in, u_pfb, u_fft16)
runs at the full sample rate whenever any channel is enabled and stays at
99% to 100%. It draws 4.38 mW at full load and 4.35 mW at 4 of 16, which is
41% of the workload figure and 65% of the quarter figure, so it sets the
quarter ratio. The plan estimated this ratio near 68%.

At idle the front end and the back-end banks are stopped, and 0.135 mW of
the 0.922 mW is leakage. Most of the rest is the clock-pin power of flops
that are clocked in every cycle although their contents do not change. The
following table gives, for each unit, the flops wired straight to a root
clock and the mean share of cycles in which its flops are clocked.

===========  =====  ===============  ========  =====  =======
Unit         Flops  On a root clock  workload  idle   quarter
===========  =====  ===============  ========  =====  =======
u_sample_in     82                2     0.297  0.024    0.297
u_pfb        1,106                0     0.242  0.000    0.242
u_fft16        867                1     0.187  0.001    0.178
u_energy       874               16     0.098  0.018    0.038
u_corr16     1,894                6     0.125  0.003    0.034
u_corr64     2,153               33     0.129  0.015    0.044
u_classify     209               33     0.158  0.158    0.158
u_nav        1,038              164     0.161  0.161    0.161
u_timebase      40               40     1.000  1.000    1.000
u_backoff      602              182     0.302  0.302    0.302
u_axi_regs     764               72     0.047  0.047    0.047
rest            39               31     0.756  0.756    0.756
all          9,668              580     0.160  0.056    0.116
===========  =====  ===============  ========  =====  =======

At idle, 558 flops are clocked in at least half of the cycles and toggle in
fewer than one cycle in 1,000. They draw 0.66 mW of the 0.70 mW of flop
internal power. The largest groups are ``u_nav.record_valid`` (64 flops,
0.081 mW), ``u_classify.g_class[].class_now``, ``u_backoff.mac_class``,
``u_backoff.g_engine[].access`` and ``.phase`` (32 flops and about
0.041 mW each) and ``u_timebase.now`` (32 flops, 0.040 mW).

Both ratios are met, so no architectural change follows from this trial.
The idle margin is thin, however. Constant power added to both cases
reaches the 15% limit at 0.79 mW, and the root clock nets alone take
0.61 mW of that, so the clock tree leaves about 0.18 mW for its buffers.
Clock enables on the rarely changing registers above, taken from their own
update conditions, would remove most of those 0.66 mW in every case and
take their clock pins off the root nets. That is the change to make if the
routed estimate misses, and it needs no change to the architecture.

5 Earlier runs
==============

Five runs were made in all, on three placements. The cases in
``tests/cases`` follow the RTL of their commit, while the flow's netlist
lagged behind the head of the repository twice. Runs 1 and 3 therefore
simulated a netlist against cases written for newer RTL and failed with
grants one edge early.

::

    run 1  ERROR cycle 89505: mac_grant expected 0x0004 seen 0x0006
    run 3  ERROR cycle 26503: mac_grant expected 0x0000 seen 0x2302

In run 1 the netlist of 30a01ae met the cases of 8f3c8e2, whose draw
arbitration takes one more edge in the case seen there, where two engines
end their defer on the same edge. The RTL of 30a01ae fails that case with
the same error. In run 3 the netlist of 8f3c8e2 met the cases of 74706ef,
whose ``mac_grant`` port register adds one edge. With the cases of the
netlist's own commit, every run passed, so none of these failures is a
gate-level mismatch. The following table compares the runs.

===  ==========  =======  ==========  ===========================  ======  =====  =======
Run  Placement   RTL      Cases from  Bench on the netlist         Cells   Idle   Quarter
                                                                   (mW)    %      %
===  ==========  =======  ==========  ===========================  ======  =====  =======
1    01:05:05    30a01ae  8f3c8e2     workload failed, 1 error     10.428    8.2     62.5
2    01:14:49    30a01ae  30a01ae     all three passed             10.428    8.2     62.5
3    01:46:00    8f3c8e2  74706ef     workload and quarter failed  10.563    8.4     62.5
4    01:46:00    8f3c8e2  8f3c8e2     all three passed             10.563    8.4     62.5
5    01:57:10    74706ef  74706ef     all three passed             10.642    8.7     62.8
===  ==========  =======  ==========  ===========================  ======  =====  =======

The power figures of a placement did not change with the cases, because the
few differing events move single grant bits. Each RTL change added 16 flops
and raised the workload figure by about 0.1 mW, and the idle ratio rose by
0.5 points over the three placements.

6 Limits of the estimate
========================

The estimate leaves out the following.

* The clock tree. Its buffers are not placed, every clock pin sees an ideal
  edge, and the root clock nets are counted only as their pin and placed
  wire load.
* Extracted parasitics. Wire loads are the placement estimate with the
  kit's layer values.
* The hold buffers, about 5,000 in the plan, which are not inserted yet.
  They toggle with data, so they raise the workload more than the idle case.
* Glitches. The simulation has no delays, so each net toggles at most once
  per cycle.
* Corners other than TT, and activity outside the 40 µs window.
* Real SRAM power. The macro figures rest on typical-only views that charge
  the clock pin in every cycle, and they are left out of both ratios.

The netlist was simulated from an all-zero start only. The signoff
gate-level checks, the shift simulation and the routed power check were not
run.
