===============================================
Layout run: clock tree balance and scan order
===============================================

1 Runs
======

The clock tree stage ``flow/cts.tcl`` was run four times on the placed
database, with both the SS and the FF libraries loaded, the SRAM clock pins
cut loose before the tree, a tree of BUFx12f_ASAP7_75t_L and clock wires
estimated on M5. Timing was read on placement parasitics with propagated
clocks, 5% derates, the 10% SRAM derate and the constraints read again once
the tree was built, so that the port budgets count from its mean arrival.
Runs 2 to 4 used the placed database of 02:11 UTC (commit 74706ef).

2 Run 1, stock tree
===================

The tree builder split core_clk into a tree for the clock gates and one for
the registers and balanced them with delay buffers::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 162 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 505 sinks.
   [INFO CTS-0036]  inserted 431 delay buffers

The register arrivals still spread from 331 to 448 ps at SS. Within the
group of one clock gate they lay within a few ps, so the spread came from
the balance between gates: free registers arrived last (464 to 500 ps on
the later database), registers behind two gates first. axi_clk, with 767
registers, arrived at 189 ps against 390 ps for core_clk. Before repair the
worst setup slack at SS was -101 ps, on ``scan_out`` paths timed against
the early axi_clk, and the worst hold slack at FF was -140 ps.

3 Fix
=====

Three steps now follow the tree builder:

- Each register group is delayed to the 95th percentile of the arrivals by
  tree buffers ahead of its own clock gate, or ahead of its leaf buffer
  where the gate also drives further gates. Two passes are made. A first
  version also delayed gates that drive gates, which moved their children
  twice and widened the spread.
- Tree buffers at the root of axi_clk bring its mean arrival to that of
  core_clk.
- Each SRAM gets a tree buffer of its own beside its clock pins, fed from
  a free branch chosen to arrive about 60 ps ahead of the register mean.
  The SRAM inputs need about 50 ps of hold, and the read and write paths
  have the slack to pay for the early edge.

With the arrivals within about 18 ps of the mean, 6,709 endpoints still
missed hold, and hold repair inserted 12,219 buffers. Of the misses, 4,394
were scan shift paths (QN straight to SI), which are timed in ``func`` as
well. Such a path between two leaves shares only the root of the tree, so
the 5% derates on about 290 ps of latency on each side take about 30 ps
from it::

   Startpoint: en_core[8]$_DFF_P_
   Endpoint: u_fft16.bin_channel[1]$_DFF_P_
   -41.73   slack (VIOLATED)

The chains are therefore reordered after the tree. Each chain keeps its
first and last flop and its set of flops, and the flops between are grouped
by leaf buffer, leaves in the order in which the location walk met them.
Only SI pins are moved. A first version also moved the last flop and missed
an SI pin behind a repair buffer, which broke chain 15. The floorplan check
(``scripts/check_floorplan.py``) passes on the final database.

4 Results
=========

The following table gives the figures of each run. Slack is read after
setup and hold repair with a hold margin of 10 ps, except in run 1.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Spread SS (ps)
     - Port skew SS (ps)
     - Hold endpoints
     - Hold buffers
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
   * - 1 stock tree, before repair
     - 331 to 448
     - not measured
     - not repaired
     - 0
     - -101
     - -140
   * - 2 balanced tree
     - 476 to 511
     - 18.7
     - 6,709
     - 12,219
     - +0.4
     - -5.8
   * - 3 and chains by leaf
     - 476 to 511
     - 18.7
     - 3,214
     - 5,968
     - -4.0
     - +9.5
   * - 4 chain ends kept
     - 429 to 465
     - 17.8
     - 2,027
     - 3,757
     - -13.7
     - +9.1

Run 4 is the stage's database. Its figures at both corners are these.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 14

   * - Clock
     - Corner
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Port skew (ps)
   * - core_clk
     - SS
     - 445.2
     - 429.1
     - 464.5
     - 17.8
   * - core_clk
     - FF
     - 260.9
     - 245.2
     - 278.3
     - 14.3
   * - axi_clk
     - SS
     - 447.1
     - 435.8
     - 453.4
     - 11.2
   * - axi_clk
     - FF
     - 270.1
     - 263.0
     - 278.7
     - 8.6

The SRAM clock pins arrive 40 to 54 ps ahead of the core_clk mean at SS
and 18 to 28 ps ahead at FF. The stage holds 65,220 cells (9,539 um2, 59.4%
of the core with taps and SRAMs, 7.4% SLVT): 1,919 tree buffers, 384 delay
buffers and 580 dummy loads from the tree builder, 957 balancing buffers,
16 at the axi_clk root, 7 for the SRAMs and 3,757 hold buffers.

5 Not run
=========

Clock slew was not read at TT, since the stage loads SS and FF only. The
worst setup slack of run 4 (-13.7 ps, 15 endpoints in the energy
accumulators) is left to the repair after global routing. Runs 2 and 3
were not kept.
