=================================
Bromyard-LBT integration notes
=================================

1 Block
=======

``bromyard_lbt`` is hardened flat as one level on ASAP7 and delivered as a
hard macro with its pins on the north, west and east edges and its SRAM row
along the south edge. The outline and pin order are fixed at RTL freeze,
which has not been declared yet, so the figures in this note can still
move. The ports, registers and protocols are specified in the interface
specification, and the function in the block specification.

2 Clocks and resets
===================

The chip clock controller supplies ``core_clk`` at 1.0 GHz and ``axi_clk``
at 500 MHz, divided from ``core_clk`` with rising edges aligned. The two
clocks are related: paths between them are timed as synchronous paths with
one ``core_clk`` period, so the chip must keep their insertion delays
balanced at the block pins. The block's own trees are balanced against each
other (section 4).

Each clock has its own synchronous, active-low reset. Either reset can be
asserted alone. An AXI reset alone returns the registers to their defaults
and disables every channel; a core reset alone clears all core state and
keeps the registers. Both resets are sampled by a register at the pin, so
the chip drives them synchronously to their clocks within the 500 ps input
budget.

3 Timing budgets
================

Every port has a register at the pin. The block's SDC files
(``constraints/bromyard_lbt_func.sdc`` and ``_shift.sdc``) give the budgets
against the mean clock arrival at the block's registers, which the chip
must use in the same way. The following table gives the budget outside the
block.

=====  ==============================================  ==================
Edge   Ports                                           Outside the block
=====  ==============================================  ==================
East   mac_req_valid, mac_req, mac_grant, mac_class    650 ps in and out
West   dfe_valid, dfe_i, dfe_q                         450 ps in
North  nav_*, tick_1us, core_rst_n, axi_rst_n, scan_*  500 ps
North  s_axi_*                                         900 ps of 2 ns
=====  ==============================================  ==================

In ``shift`` every port has 5 ns at 100 MHz. The port driver assumed is
BUFx2_ASAP7_75t_L and the load 10 fF.

4 Clock tree
============

The block's trees end at about 445 ps of insertion delay at SS and 261 ps at
FF for ``core_clk``, and about 447 ps and 270 ps for ``axi_clk``, with the
port registers within 18 ps of their clock's mean (the clock-tree trial of
``runs/layout-cts.rst``). These figures are from before
routing and will be restated with the hand-off views.

5 Scan
======

Scan uses 24 chains of at most 405 flops (limit 500). Chains 0 to 21 are
clocked by ``core_clk`` and chains 22 and 23 by ``axi_clk``, and no chain
mixes clocks. Every flop is SDFHx1_ASAP7_75t_L, which has only an inverting
output, so the data is inverted at every flop of a chain; the shift
simulation (``scripts/scan_shift_sim.py``) allows for this. ``scan_en`` is
the test enable of every clock gate. ``scan_out`` is tied low in the RTL
and is driven by the chains only after layout.

6 Power
=======

The block has one supply pair, VDD and VSS, with its pins on M9 over the
whole block. M8 and M9 carry only power, and signals stay on M1 to M7. The
static IR-drop limit of 3% per rail is this level's share of the chip
budget, because the drops of the levels add. For IR analysis the SRAMs draw
1.5 mW for each 1R1W macro and 2.0 mW for each 256x64 macro, as the
requirements give. The standard-cell power estimate at TT is in
``runs/power-trial.rst``; the SRAM views are typical only, so every figure
that rests on them is an estimate.

7 Hand-off views
================

The hand-off consists of the GDS, the LEF abstract, Liberty timing models
at SS and at FF (each written with one corner loaded), the netlist, SPEF for
each corner and the SDC files. The views are built by the flow after
routing and are not yet in the build, because routing is still open.
