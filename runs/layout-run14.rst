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
