==================================================
Layout run 14: closure from one clean make signoff
==================================================

1 Run
=====

Run 14 is one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 687ecdc, with an empty build folder under /var/cache:
synthesis, floorplan, power grid, placement, clock tree, global route,
detailed route (12 threads), finishing, the ECO stage, final finishing, the
whole sign-off run with ``--record``, and every project check. The RTL is
that of commit 482a9d0, unchanged since. Before it, three changes were
tried on run 13's placed database and judged at the clock tree and global
route (section 2).

2 Trials on run 13's placed database
====================================

2.1 Far flops of clock leaves
-----------------------------

Run 13 missed the clock slew limit at TT (worst 106.25 ps against 60) and
the port-register spread at FF (31.9 ps against 30) at flops beside the
lag-16 SRAMs. They hang at the far end of two register-tree leaf nets,
``clknet_4_8__leaf_core_clk_regs`` (9 sinks) and
``clknet_4_9__leaf_core_clk_regs`` (11 sinks), whose sinks span 152 and
136 um of half-perimeter from drivers near the centre of the die. The TT
session of ``flow/clock_slew.tcl``, run on run 13's clock-tree database
with estimated wires, already showed them, at a higher figure than the
extraction gave (139 ps at ``read_enable[0]``, against 106 ps routed), so
the estimate can stop a tree before routing.

The clock-tree stage now gives every flop farther than 45 um from its leaf
driver a tree buffer of its own group (one group for each 30 um square, the
buffer at the group's centre). Two trials differed only in what feeds that
buffer.

=====================================  ==============  ==============  =================
Trial                                  Spread at SS    Spread at FF    TT slew, estimate
=====================================  ==============  ==============  =================
run 13's tree                          31.4 ps         38.7 ps         139 ps
A: buffer below the leaf driver        60.7 ps         53.8 ps         not run
B: buffer fed from the free branch     17.6 ps         15.3 ps         36.05 ps
   nearest the clock's mean
=====================================  ==============  ==============  =================

Trial A put eight buffers below their leaf drivers. The added stage made
those flops late (``read_enable[0]`` 533.8 ps at SS against a mean of
473.1), and the stage stopped on its new spread check::

   Error: cts.tcl, 582 clock tree missed: core_clk port register
   u_corr16.g_lag16_history.read_enable[0]$_DFF_P_ at 60.7 ps from the mean at ss;
   ... at 53.8 ps from the mean at ff

Trial B feeds each buffer under no clock gate from the free branch whose
arrival, with 17 ps of buffer and 0.4 ps a micron of wire, comes nearest
the clock's mean, as the SRAM clock buffers already were. A buffer under a
gate is fed from the net ahead of its leaf buffer. Seven of the eight
buffers were free, one was gated (``clknet_2_3__leaf__057678_``). The
spread fell to 17.6 and 15.3 ps, and the worst estimated clock-pin slew at
TT to 36.05 ps, now at ``u_backoff.mac_class[6]``. Trial B is the stage of
run 14. The stage now stops on a port-register spread over 30 ps at SS or
FF, and ``make`` stops it on an estimated TT clock-pin slew over 60 ps.

2.2 Setup margin
----------------

Runs 10, 12 and 13 lost about 9 ps of setup from the global-route repair
to extraction (run 13: -1.8 to -10.8 ps). The clock-tree and global-route
repairs now aim at a 10 ps margin. The clock tree ended at +9.8 ps and the
global route at +2.9 ps after its repair (run 13: +0.1 and -1.8), with no
overflow and the SLVT share at 8.2%. The repair met the margin (final WNS
column 10.008 in the log) before hold repair and legalization, which
took back 7 ps.

2.3 Hold buffers
----------------

Hold buffers were counted by the endpoint class that each chain reaches,
on run 13's final database (by a probe script that was not kept) and on
trial B's clock tree (by the stage's own count, ``hold_buffers.rpt``). The
probe classed a register as a port register where the chain starts at an
input port, and the stage where the register is in the fan-out of an
input or the fan-in of an output, so those two rows differ in kind. The
following table gives the counts.

==========================================  ===============  ===============
Endpoint class                              Run 13, final    Trial B, tree
==========================================  ===============  ===============
scan input (SI)                             3,011            2,886
other register and scan input               54               64
port register                               670              680
other register                              288              278
SRAM input                                  9                11
SRAM input and other register               22               21
total                                       4,054            3,940
==========================================  ===============  ===============

Three quarters of the hold buffers sit on scan shift paths (QN to SI),
and 31 at SRAM inputs, since the SRAMs are already clocked 40 to 55 ps
ahead of the registers at SS. An earlier SRAM clock would therefore save at
most about 30 buffers, so that trial was not run. A relief of M2 by fewer
hold buffers would have to come from the scan chains, which was not tried.

2.4 Shift-mode hold
-------------------

The flow's hold repair reads the ``func`` constraints only. Shift hold is
nevertheless repaired by it: ``scan_en`` held at 0 selects D in the scan
flop's function but leaves the SI hold check in place, so every QN-to-SI
path is timed for hold in ``func`` with the same 8 ps uncertainty and
derates as in ``shift``, and hold is a same-edge check that does not depend
on the 100 MHz period. That the repair sees them is shown by the table in
section 2.3: about 3,000 of its buffers end at SI pins. A repair under the
``shift`` constraints themselves was tried with two modes in one session
(``read_sdc -mode`` and ``define_scene`` for ``func`` and ``shift`` at SS
and FF): read before the parasitics, the port budgets counted from an
empty tree, and with the estimate made first, ``estimate_parasitics``
stopped on an assertion (``est::ParasiticsCapacitance`` index out of
range). The flow therefore keeps the ``func`` repair. In ``shift``, clock
gates are held open, and OpenSTA passes no edge through a gate held open,
so the flow's own session could not time the gated registers' shift paths
anyway; the sign-off run times them.

3 Stages
========

The following table gives the stage results of run 14; times are
wall-clock, from the stage files' dates.

================  ===========  ==========  ==========  ===========================
Stage             Time         SS setup    Hold        Cells, utilization
================  ===========  ==========  ==========  ===========================
synthesis         2 min                                netlist equal to run 12's
placement         6 min        0.0 ps                  58,886, 8.8% SLVT
clock tree        6 min        +9.8 ps     +9.7 FF     67,473, 61.1%, 8.2% SLVT
global route      7 min        +2.9 ps     +9.9 FF     no overflow, 504,791 um
detailed route    2 h 26 min   +1.4 ps     -0.1 FF     0 violations, 387,694 um
ECO               4 min        +1.4 ps     +2.1 FF     1 Vt swap, routing kept
final finishing   3 min                                fill, GDS and picture
================  ===========  ==========  ==========  ===========================

The clock tree is that of trial B to the cell (its report equals the
trial's line for line)::

   clock     corner  flops     mean      min      max  port skew  latest port register
   core_clk  ss    8901    473.2    457.0    492.7       17.6  u_corr64.g_lag64_history.bank_address[23]
   core_clk  ff    8901    275.8    264.4    291.2       15.3  u_backoff.mac_class[6]
   axi_clk   ss     767    466.9    458.9    476.8        6.2  u_axi_regs.s_axi_bvalid
   axi_clk   ff     767    278.1    271.2    284.8        6.7  u_axi_regs.read_word[6]

   summary 0 of 9675 register clock pins over 54 ps, worst 36.05 ps at
   u_backoff.mac_class[6]$_SDFF_PP1_/CLK

Detailed routing on M2 to M7 ended clean after 7 iterations (20,857,
2,813, 1,758, 38, 11, 1 and 0 violations) in 2 h 22 min at 12 threads,
26.8 GB at its peak (run 13: 2 h 43 min, 26.7 GB). After extraction the
design met setup at SS (+1.4 ps) before the ECO, and FF hold missed by
0.1 ps at one endpoint. The ECO stage made one Vt swap and kept the
routing::

   clock-pin slew at TT before the ECO: 0 of 9675 register clock pins over 54 ps,
     worst 37.09 ps at u_corr64.g_channel[4].product_sum[29]$_DFF_P_/CLK
   hold by Vt: u_corr16.g_lag16_history.read_enable[0]$_DFF_P_ SDFHx1_ASAP7_75t_L to
     SDFHx1_ASAP7_75t_R, hold at u_corr16.g_lag16_history.u_lag16_mem[0].u_macro/ren_in
     from -0.14 to 6.69 ps
   no net changed, routing kept
   after ECO, extracted
     ss  setup  worst      1.4 ps   total        0.0 ps
     ss  hold   worst     14.6 ps   total        0.0 ps
     ff  setup  worst    184.0 ps   total        0.0 ps
     ff  hold   worst      2.1 ps   total        0.0 ps

The setup margin of 10 ps carried 1.4 ps through detailed routing, against
run 13's -10.8 ps, so the ECO served only the last hold picoseconds. Its
margin is thin: the extracted setup and hold slack are 1.4 and 2.1 ps.

4 Sign-off run and DRC draws
============================

The sign-off step of the same ``make signoff`` ran ``signoff run
signoff/bromyard_lbt.toml -j 8 --record`` on the final layout, with an
empty pending list, in 17 min (``runs/signoff-run14.txt``)::

   PASS  slack        36 of 36 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 632 s
   PASS  drc          3 of 3 items passed, 912 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1039 s
   SIGNOFF PASS bromyard_lbt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures give setup slack +1.44 ps, hold slack +2.11 ps, clock slew at
TT 37.09 ps, port skew 20.9 ps, IR drop 2.547% and 387,694 um of wire.
The drc check was then run alone on the same final layout with four other
draws of windows, each with its own output folder (``signoff run
signoff/bromyard_lbt.toml -j 4 --only drc --seed N``, output in
``runs/drc-seeds-run14.txt``). The following table gives the results.

=====  ======  ===============  ===============================================
Seed   Result  Windows          Markers in rules that stock blocks break too
=====  ======  ===============  ===============================================
none   PASS    50 of 247        27,380 in 17 rules, not judged
1      PASS    50 of 247        29,057 in 16 rules, not judged
2      PASS    50 of 247        27,910 in 16 rules, not judged
3      PASS    50 of 247        27,652 in 17 rules, not judged
4      PASS    50 of 247        27,171 in 17 rules, not judged
=====  ======  ===============  ===============================================

On the same final layout, ``signoff run signoff/bromyard_lbt.toml -j 6
--release`` (the release bars, an open item failing) gave SIGNOFF PASS
with 29 checks passed, the record check among them, from the checkout of
commit 786cc78, whose stage scripts, constraints, RTL and sign-off
configuration equal those of 687ecdc (``runs/signoff-release.txt``).

5 Project checks
================

``make signoff`` then ran every project check on the final database and
extraction. All passed::

   floorplan and scan targets met
   PASS  SLVT share 8.34% of 68048 cells is within 25.0%
   PASS  97.29% of 9668 flops are behind a clock gate, at least 90.0%
   PASS  24 chains shift, the longest holds 405 flops (limit 500), each on one clock
   PASS  no control output is unknown in 40317 core_clk and 20157 axi_clk cycles after reset
   PASS  every port register lies within 20.9 ps of its clock's mean, limit 30 ps
   standard cells        25.516    3.072      16.455    12.0       64.5

The last line is standard-cell power at TT in mW for full load, idle and 4
of 16 channels, with the idle and quarter ratios in percent (limits 15 and
70). Each check also failed on its bad input in the same run (``make
checks-bad``).

6 Before and after
==================

The following table compares run 13's final layout with run 14's.

==================================  =================  =================
Figure                              Run 13             Run 14
==================================  =================  =================
port-register spread, tree, SS/FF   31.4 / 38.7 ps     17.6 / 15.3 ps
setup after global-route repair     -1.8 ps            +2.9 ps
setup after extraction              -10.8 ps           +1.4 ps
ECO Vt swaps                        4 setup, 1 hold    1 hold
setup, sign-off                     +5.8 ps            +1.4 ps
hold at FF, sign-off                +4.6 ps            +2.1 ps
clock slew at TT, worst             106.25 ps          37.09 ps
port-register arrival, worst        31.9 ps (FF)       20.9 ps
detailed route                      2 h 43 min         2 h 22 min
verdict                             SIGNOFF OPEN       SIGNOFF PASS
==================================  =================  =================

7 Not run or not checked
========================

- The drc check judges sampled windows only, five draws of 50 windows that
  may overlap, so parts of the die were never checked by the deck.
- The final margins are thin (+1.4 ps setup, +2.1 ps hold). The ECO stage
  adds no setup margin where setup is met.
- A repair under the ``shift`` constraints in the flow was not achieved
  (section 2.4).
- The SRAM-clock trial of section 2.3 was not run, since 31 of the 3,940
  hold buffers sit at SRAM inputs.
