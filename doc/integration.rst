=================================
Bromyard-LBT integration notes
=================================

1 Block
=======

``bromyard_lbt`` is the listen-before-talk sensor of the small-cell SoC,
hardened flat as one level on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) and
delivered as a hard macro. Its seven SRAMs sit in one row along the south
edge, and its signal pins are on the north, west and east edges. The
function is given in the block specification, and the ports, registers and
transfer rules in the interface specification.

Release 1.1 is ECO 1 on the base layout with spare cells, both built by
run 15 (run record layout-run15). The base layout is signed off
(SIGNOFF PASS with every project check met). ECO 1 is not: its sign-off
run passed every check of function, timing and the frozen base, and failed
routing and drc on spacing between its rerouted nets and their
neighbours, which stand open in ``signoff/pending``. Release 1.1 is
therefore not complete, and release 1.0 (run 14) remains the last
signed-off hand-off.

1.1 Source of the figures
-------------------------

The figures of release 1.1 are given in section 1.3, from run 15, and the
ECO's changes at the interface and the spare cells in sections 1.2 and 2.3.
The detailed tables of sections 2 to 9 give release 1.0's figures from
run 14 and were not renewed for release 1.1, so each of them names run 14
as its source. ECO 1 changes no base layer, so the outline, pins, supply
grid and clock tree of those tables stand for release 1.1 too, but their
measured figures (arrivals, slack, IR drop, power and the views) moved by
the amounts that section 1.3 gives.

Run 14 is one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` from a clean
clone, and its labels are given in the following table.

=================  ==========================================================  ===========
Label              What was run                                                Commit
=================  ==========================================================  ===========
run 14 layout      ``make signoff`` from a clean clone, stages synthesis to    687ecdc
                   final finishing, the ECO included
run 14 sign-off    whole ``signoff run`` on the final layout, recorded,        687ecdc
                   SIGNOFF PASS
run 14 checks      project checks, port-register arrivals and power estimate   687ecdc
                   run by the same ``make signoff``
run 14 views       ``make views`` on the run 14 final database                 ba4c32a
=================  ==========================================================  ===========

1.2 Release 1.1
---------------

Release 1.1 is ECO 1 on the base layout with spare cells. ECO 1 is the
block's first metal-only change, metal revision 2, and the following table
gives what it changes at the interface (interface specification, section
3.2, as patched in ``eco/eco1``).

==========  ==============================  ==============================================
Register    Release 1.0                     Release 1.1
==========  ==============================  ==============================================
ID          0x4C425401                      0x4C425402, bits 7:0 count metal revisions
STATUS      bits 0 and 1, W1C, a write      bit 2 added: a MAC request or NAV update
            clears when data bits 1:0 are   offered after a core reset before the core
            not both 0                      accepts transfers, W1C like bits 0 and 1. A
                                            write clears when any of data bits 2:0 is 1
==========  ==============================  ==============================================

STATUS bit 2 is set by a transfer sampled at edge R0 + 2 to R0 + 258 after a
core reset held low for at least three edges, and never by one sampled at
the first accepting edge R0 + 259 or at the edges L to L + 2 of a core reset
(block specification, section 2.2, as patched). A core reset clears it, and
an AXI reset alone leaves it. A write of 0x4 clears bit 2 alone and a write
of 0x5 clears bits 0 and 2. Every base layer of release 1.1 equals that of
the base layout, so the masks below metal are those of the base.

1.3 Release 1.1 figures
-----------------------

The following table gives the main figures of the base layout and of
ECO 1 from run 15 (run record layout-run15), each from the sign-off run or
the project checks of its configuration.

============================  ====================  ====================
Figure                        Base (run 15)         ECO 1 (run 15)
============================  ====================  ====================
Sign-off verdict              SIGNOFF PASS          SIGNOFF FAIL: routing,
                                                    drc (open)
Setup at SS, both modes       +1.08 ps              +1.03 ps
Hold at FF, both modes        +2.55 ps              +2.60 ps
Clock slew at TT              34.93 ps              34.95 ps
Port skew (sign-off)          24.3 ps               24.0 ps
IR drop, VDD and VSS          2.547%, 2.370%        2.547%, 2.370%
Cells, final                  68,653                68,653
Frozen base                                         0 added, 0 moved,
                                                    73 nets rerouted
Routing                       no violation          61 spacing markers
DRC, sampled windows          no error              28 errors
============================  ====================  ====================

2 Outline and pins
==================

2.1 Outline
-----------

The RTL was frozen at commit 16ec400, and the outline was fixed with it
(block specification, section 12). From the freeze on, an RTL change needs
a reason from a report, a review finding or a failing test. Two changes have
been made since, unit clock gates for idle power and kept prefix-adder nodes
for setup, and the outline stayed as frozen. The floorplan stage sets the
outline below rather than deriving it from the netlist, and the floorplan
check fails on a die or core that differs from it by 0.5 nm or more. The
sign-off limits hold the die area to 23,643 to 23,645 um2.

The frozen outline is given in the following table.

=====  ==========  ===========  ==========  ====================================
Area   Width (um)  Height (um)  Area (um2)  Source
=====  ==========  ===========  ==========  ====================================
Die    188.325     125.550      23,644.2    block specification, run 14 sign-off
Core   183.978     121.230      22,303.7    block specification, run 14 sign-off
=====  ==========  ===========  ==========  ====================================

The core is 2.16 um inside the die on every side and holds 449 rows of
0.27 um. The SRAM row fills the south edge of the core up to y = 44.16 um,
and no pin is placed on the south edge.

2.2 Pin map
-----------

Every signal pin is 0.024 um wide along its edge and 0.084 um deep. The
flow gives each group a fixed region of its edge (``flow/pins.tcl``), and
the placement stage places the pins within that region once the cells that
they serve are placed. The regions are fixed by the script. The positions within them are not part of the
freeze and can move in a new run, so the chip must take them from the
abstract of the release.

The following table gives each group with its region and its position in
run 14, measured at the pin centres. Positions run from the west end of the
north edge and from the south end of the west and east edges. Every group
lies where it lay in run 13.

=====  ===============================  =====  =====  ==================  ==================  ===============
Edge   Group                            Pins   Layer  Region (um)         Run 14 (um)         Source
=====  ===============================  =====  =====  ==================  ==================  ===============
North  scan_en, scan_in, scan_out       49     M5     5.650 to 37.665     5.676 to 37.644     run 14 layout
North  s_axi_* inputs                   65     M5     37.665 to 84.746    78.540 to 84.684    run 14 layout
North  core_clk, axi_clk, core_rst_n,   5      M5     84.746 to 103.579   103.116 to 103.500  run 14 layout
       axi_rst_n, tick_1us
North  s_axi_* outputs                  41     M5     103.579 to 131.828  103.596 to 129.132  run 14 layout
North  nav_valid, nav_duration,         22     M5     131.828 to 182.675  152.076 to 182.604  run 14 layout
       nav_channel, nav_bss
West   dfe_valid, dfe_i, dfe_q          25     M4     49.160 to 120.550   100.620 to 112.812  run 14 layout
East   mac_req_valid, mac_req           33     M4     49.160 to 120.550   49.164 to 102.348   run 14 layout
East   mac_grant, mac_class             48     M4     49.160 to 120.550   67.596 to 103.308   run 14 layout
=====  ===============================  =====  =====  ==================  ==================  ===============

The west and east regions start 5 um above the SRAM row and end 5 um below
the north edge. The clock pins are placed at x = 103.116 um (``core_clk``)
and 103.212 um (``axi_clk``) in run 14.

2.3 Spare cells
---------------

Sixty groups of spare cells stand on a 12 x 5 grid over the logic area
above the SRAM row (block specification, section 8.1), one group in each
square of about 15 um, none over or beside an SRAM. A group holds a NAND2x1,
NOR2x1, AOI21x1, OAI21x1, XOR2x1, INVx1, two BUFx2 and an SDFHx1, all LVT,
with every input tied low through its own TIELOx1 and every output open.
The instances are named ``spare_cCC_rRR_KIND`` by column and row. ECO 1 used
33 of them (30 gates, one buffer and two flops, in ten groups near the
AXI registers and the core reset logic), so the following spares are left for later changes.

=========  =====================  =========  ========
Kind       Cell                   Placed     Left
=========  =====================  =========  ========
NAND2      NAND2x1_ASAP7_75t_L    60         53
NOR2       NOR2x1_ASAP7_75t_L     60         53
AOI21      AOI21x1_ASAP7_75t_L    60         52
OAI21      OAI21x1_ASAP7_75t_L    60         56
XOR2       XOR2x1_ASAP7_75t_L     60         60
Inverter   INVx1_ASAP7_75t_L      60         56
Buffer     BUFx2_ASAP7_75t_L      120        119
Scan flop  SDFHx1_ASAP7_75t_L     60         58
=========  =====================  =========  ========

The tie cells stay, one for each group, since the unused spares still
hang on them. A NOR2 can also be built from an AOI21 and a NAND2 from an
OAI21 with two inputs joined, and an inverter from any two-input inverting
gate, which ECO 1 did (run 15 ECO 1 layout).

3 Clocks
========

3.1 Clocks at the boundary
--------------------------

The block has two clocks. Both come from the chip clock controller and
enter on the north edge, as the following table gives.

=========  ===========  ============  ===============================================
Clock      func         shift         At the block pin
=========  ===========  ============  ===============================================
core_clk   1.0 ns       10 ns         reference
axi_clk    2.0 ns       10 ns         core_clk divided by 2, rising edges aligned
=========  ===========  ============  ===============================================

No clock is asynchronous. Every rising edge of ``axi_clk`` must coincide
with a rising edge of ``core_clk`` at the block pins, and the paths between
the two clocks are timed as synchronous paths with one ``core_clk`` period
in each direction. Which of the two ``core_clk`` edges the divider picks is
free, because events cross from the AXI domain as toggles and the core
does not depend on the divider's phase (block specification, section 2.3).
The block's cross-clock paths were closed with the two clocks aligned at
the pins, so any offset between them at the pins must be covered by the
chip's own clock budget. In ``shift`` the tester runs both clocks at
100 MHz, again with rising edges aligned.

3.2 Insertion delay
-------------------

The ``axi_clk`` tree is balanced to the ``core_clk`` tree, and the SRAM
clock pins hang on the register tree. The following table gives the clock
arrival at the registers after the clock-tree stage, before routing. Port
spread is the difference between the earliest and latest port register.

=========  ======  =====  =========  ========  ========  ================  ==============
Clock      Corner  Flops  Mean (ps)  Min (ps)  Max (ps)  Port spread (ps)  Source
=========  ======  =====  =========  ========  ========  ================  ==============
core_clk   SS      8901   473.2      457.0     492.7     17.6              run 14 layout
core_clk   FF      8901   275.8      264.4     291.2     15.3              run 14 layout
axi_clk    SS      767    466.9      458.9     476.8     6.2               run 14 layout
axi_clk    FF      767    278.1      271.2     284.8     6.7               run 14 layout
=========  ======  =====  =========  ========  ========  ================  ==============

On the final layout, with extracted parasitics, the sign-off run measured
the mean arrivals and the port register farthest from its clock's mean
that are given in the following table. These are the figures that the port
budgets count from.

=========  ======  =========  ====================  =============  ================
Clock      Corner  Mean (ps)  Farthest port         Project limit  Source
                              register (ps)         (ps)
=========  ======  =========  ====================  =============  ================
core_clk   SS      452.7      17.5                  30             run 14 sign-off
core_clk   TT      332.7      19.6                  30             run 14 sign-off
core_clk   FF      265.9      20.9                  30             run 14 sign-off
axi_clk    SS      461.7      7.0                   30             run 14 sign-off
axi_clk    TT      342.4      6.6                   30             run 14 sign-off
axi_clk    FF      275.4      9.7                   30             run 14 sign-off
=========  ======  =========  ====================  =============  ================

The sign-off command allows 5% of the period from the mean and passes all
six rows. Every row also meets the project's own limit of 30 ps. The
project's port-register check, which reads the ECO database with its
extraction at SS and FF, gives the same means and spreads to 0.1 ps and
passes with the farthest register 20.9 ps from its clock's mean
(``u_corr64.g_lag64_history.bank_write[0]``, ``core_clk`` at FF, run 14
checks).

3.3 Port budgets
----------------

Every port has a register at the pin. The following table gives the
budget outside the block in ``func`` and what is left inside it. In
``shift`` every port has 5 ns outside.

=====  ================================================  ========  ============  ===========
Edge   Ports                                             Clock     Outside (ps)  Inside (ps)
=====  ================================================  ========  ============  ===========
East   mac_req_valid, mac_req, mac_grant, mac_class      core_clk  650           350
West   dfe_valid, dfe_i, dfe_q                           core_clk  450           550
North  nav_*, tick_1us, core_rst_n                       core_clk  500           500
North  axi_rst_n                                         axi_clk   500           1500
North  s_axi_*                                           axi_clk   900           1100
North  scan_in, scan_out                                 both      500           500
=====  ================================================  ========  ============  ===========

The setup uncertainty of 30 ps and the hold uncertainty of 8 ps are taken
inside the block. The port driver is BUFx2_ASAP7_75t_L and the load 10 fF.
On the final layout the worst output setup slack was +140.8 ps at SS
(``mac_class[19]``) and the worst output hold slack +41.8 ps at FF
(``scan_out[2]``), from the run 14 sign-off.

The SDC files (``constraints/bromyard_lbt_func.sdc`` and
``constraints/bromyard_lbt_shift.sdc``) give every budget against the mean
arrival of its clock at the block's registers, not against the clock pin.
Once the tree is built, the sign-off command's ``at_mean_arrival`` adds a
reference pin for that mean at each corner. An outside budget therefore
starts when the edge reaches the block's registers, which is the pin edge
plus the mean insertion delay of section 3.2 (452.7 ps at SS and 265.9 ps
at FF for ``core_clk`` in the run 14 sign-off).

The chip must time the port paths with that latency on the block's clock
pins, for example by balancing its own registers at the far end of each
port path to the block's register arrival rather than to its pin. If it
balances to the pin instead, every output of the block launches one
insertion delay late, which leaves about 197 ps of the 650 ps east-edge
output budget at SS, and every input is captured one insertion delay late,
which costs hold margin. The insertion delay changes by about 187 ps
between SS and FF, and the chip's tree must follow it across corners.

4 Resets
========

Each clock has its own synchronous, active-low reset. Each is sampled by a
port register at the north edge and passed through two more register
stages, so the chip must drive both resets synchronously to their clocks
within the 500 ps input budget. Either reset can be asserted alone. The
following table gives what each does, with edges counted on its own clock
(block specification, section 2.2).

==========  ========  ==========================================  ================================================
Reset       Clock     Release                                     Alone
==========  ========  ==========================================  ================================================
core_rst_n  core_clk  Logic leaves reset at R0 + 3. The clear     Clears all core state, the NAV records and every
                      sequence writes every SRAM word from        SRAM word included. The registers keep their
                      R0 + 4 to R0 + 259. Transfers sampled at    values. STATUS returns to 0, because its bits
                      R0 + 259 or later are accepted.             live in the core domain.
axi_rst_n   axi_clk   Ready outputs are low until A0 + 3. The     Returns every register to its reset value, which
                      first handshake completes at A0 + 4.        disables every channel, and drops any transfer
                                                                  in progress. STATUS is kept.
==========  ========  ==========================================  ================================================

R0 and A0 are the first edges at which the reset is sampled high. When
``core_rst_n`` is first sampled low at edge L, transfers sampled from L on
are discarded, and from L + 3 ``mac_grant`` is 0 and ``mac_class`` is all
ones. While the core is in reset or clearing, no core port accepts a
transfer. An AXI request for a core action (timebase load, seed load,
status clear) that is written while the core is in reset has no effect.
Neither reset alone raises a false event on a crossing between the domains
(block specification, section 2.3).

5 Supply and power
==================

5.1 Supply pins and grid
------------------------

The block has one supply pair, VDD and VSS. Their pins are the M9 straps
of the grid, which run the height of the core (y = 2.151 to 123.399 um).
The following table gives them.

=====  =====  ======  ==========  ==========  ==================  =============
Net    Layer  Straps  Width (um)  Pitch (um)  First strap x (um)  Source
=====  =====  ======  ==========  ==========  ==================  =============
VDD    M9     9       1.6         21.6        8.96                run 14 layout
VSS    M9     9       1.6         21.6        5.36                run 14 layout
=====  =====  ======  ==========  ==========  ==================  =============

Below the pins the grid has an M8 mesh (1.6 um at 10.8 um pitch), M7 straps
only where M6 must reach M8, M5 and M6 straps at 5.4 um pitch, and M1 and
M2 rails. The SRAMs' M4 supply bars are joined by the M5 straps that cross
them. M8 and M9 carry only supply. Signals route on M2 to M7, and the signal
pins are on M4 and M5.

5.2 Static IR drop
------------------

The IR-drop limit is 3% per rail for this level, which is its own share of
the chip budget, because the drops of the levels add. The chip's drop above
the M9 pins comes on top of it. The following table gives the share of
that limit that the block uses.

=====  ========  =========  ========  ==============  ===========================  ===============
Rail   Drop (%)  Drop (mV)  Limit     Share of limit  Worst point                  Source
=====  ========  =========  ========  ==============  ===========================  ===============
VDD    2.547     17.8       3%        84.9%           ``u_nav.u_nav_mem``          run 14 sign-off
VSS    2.370     16.6       3%        79.0%           ``u_lag16_mem[0]``           run 14 sign-off
=====  ========  =========  ========  ==============  ===========================  ===============

The analysis is static at TT (0.7 V) with ideal supplies at the 9 M9 pins
of each net, and it takes the SRAM power from their Liberty views and the
assumed figures of section 5.3. Both rows are therefore estimates.

5.3 Power in the three load cases
---------------------------------

Standard-cell power at TT is estimated by ``scripts/power_estimate.py``
(``make power``) from the final database. The script writes the netlist,
runs the bench on it with Verilator in the workload, idle (armed, all
channels disabled) and quarter (4 of 16 channels) runs, and reads the
activity of 40 us of each (5,000 to 45,000 ns) into OpenROAD at TT with
parasitics estimated from placement. The SRAMs are not counted in the
ratios. For them the specification assumes 1.5 mW per 1R1W macro and
2.0 mW per 256x64 macro, which gives 12.5 mW for three 1R1W and four
256x64 macros in every case.

The following table gives the three cases.

==========  ================  ============  =========  ==============  ==========  ==========================
Case        Standard cells    Ratio to      Limit      SRAMs, assumed  Total       Source
            (mW)              full load                (mW)            (mW)
==========  ================  ============  =========  ==============  ==========  ==========================
Full load   25.516            100%                     12.5            38.0        run 14 checks
Quarter     16.455            64.5%         70%        12.5            29.0        run 14 checks
Idle        3.072             12.0%         15%        12.5            15.6        run 14 checks
==========  ================  ============  =========  ==============  ==========  ==========================

The bench passed on the placed netlist in all three runs (run 14 checks).

Every figure in the table is an estimate. The SRAM column and the totals
rest on the specification's assumed figures, and the activity comes from a
simulation without cell delays, so glitch power is left out. The SRAMs' own
Liberty views, which are the kit's fake macro views, give 27.8 mW for the
seven macros at TT in each case (run 14 checks). The table leaves that
figure out in favour of the specification's. The sign-off run's own power
check gave 65.9 mW at TT on the workload run, of which it attributes
40.4 mW to the SRAMs (run 14 sign-off).

6 Scan
======

Scan uses 24 chains, which are given in the following table. No chain mixes
clocks.

=========  ========  ======  ===============  ==============
Chains     Clock     Count   Flops per chain  Source
=========  ========  ======  ===============  ==============
0 to 21    core_clk  22      404 or 405       run 14 checks
22, 23     axi_clk   2       383, 384         run 14 checks
=========  ========  ======  ===============  ==============

The limit is 500 flops per chain. Every flop is SDFHx1_ASAP7_75t_L, which
has only an inverting output, so the data is inverted at every flop of a
chain. ``scan_en`` is the test enable of every clock gate, and ``shift``
holds it at 1. ``scan_out`` is tied low in the RTL and driven by the chains
only after layout, so equivalence is checked with ``scan_en`` at 0 and the
scan outputs are not compared.

7 Views
=======

``make views`` builds the hand-off views from the final database into
``build/flow/views`` and reads each of them back. The views of this section
were built from the signed-off final database of run 14 (run 14 views). The
following table lists the files.

==========================  ==================================================================
File                        Content
==========================  ==================================================================
bromyard_lbt.gds            final layout, with empty SRAM cells (their views are abstracts)
bromyard_lbt.lef            abstract, 188.325 x 125.550 um, signal pins on M4 and M5,
                            VDD and VSS on M9
bromyard_lbt.v              flat netlist without fill, tap and end-cap cells
bromyard_lbt_ss.spef        extraction with the kit's one set of rules
bromyard_lbt_ff.spef        the same extraction, written in the FF session
bromyard_lbt_ss.lib         timing model at SS, written in a session with SS alone
bromyard_lbt_ff.lib         timing model at FF, written in a session with FF alone
bromyard_lbt_func.sdc       functional constraints, standing alone
bromyard_lbt_shift.sdc      scan shift constraints, standing alone
==========================  ==================================================================

7.1 Constraints
---------------

Each mode's SDC is written by ``write_sdc`` on the final database with the
tree built and both corners' SPEF read, so it sources no other file. Every
port delay counts from the clock arrival at one register clock pin of its
clock (``-reference_pin``), the register nearest the clock's mean register
arrival at SS and FF, which the file's header names. The arrivals include
the BUFx2 driver that the constraints set on the clock ports. Read back on
the netlist and SPEF, each file gives the same worst setup and hold slack
as the constraints it was written from, at SS and at FF. The following
table gives the reference registers of the run 14 views.

=====  =========  ===========  ===========  ====================================================
Mode   Clock      SS mean      FF mean      Reference pin
=====  =========  ===========  ===========  ====================================================
func   core_clk   452.7 ps     265.9 ps     u_pfb.rail_sum[0][49]$_DFF_P_/CLK
func   axi_clk    461.7 ps     275.4 ps     u_axi_regs.timebase_value[20]$_DFF_P_/CLK
shift  core_clk   455.7 ps     274.3 ps     u_backoff.mac_grant[7]$_SDFF_PP0_/CLK
shift  axi_clk    460.0 ps     282.4 ps     u_axi_regs.wdata_q[3]$_DFF_P_/CLK
=====  =========  ===========  ===========  ====================================================

7.2 Timing models
-----------------

The models are written from the functional SDC without ``set_driving_cell``
and ``set_load``, since ``write_timing_model`` counts the port driver into
every arc and the SDC load into every output table. They hold nominal arcs
without derates or uncertainty. Setup and hold are scalar, each output has
one clock-to-output table taken from its longest path, and the Liberty area
is the cell area, not the outline. A top level timed with the models must
allow the block's own OCV and its shorter output paths, or be timed flat
with the netlist, SPEF and SDC. In the run 14 views the OCV adds up to
29 ps of input setup at SS and 17 ps of input hold at FF. The shortest
clock-to-output is up to 25 ps below the model's at SS and 11 ps below it
at FF, and with the OCV up to 53 ps and 28 ps below it.

7.3 Read-back
-------------

The LEF and both models are read into OpenROAD under a wrapper that holds
only the block, and a few arcs are timed there and on the final database
with its extraction, with zero port delays, ideal input edges and 10 fF
loads on both sides. ``make views`` fails where any arc differs by more
than 5 ps, which is below the hold uncertainty and above the table
interpolation error (under 1 ps). The following table gives the arcs of
the run 14 views.

===============  ===============  ======  ===========  ===========  ==========
Port             Check            Corner  Model        Block        Difference
===============  ===============  ======  ===========  ===========  ==========
mac_req_valid    setup            SS      -199.04 ps   -199.04 ps   0.00 ps
dfe_i[0]         setup            SS      -198.44 ps   -198.44 ps   0.00 ps
nav_valid        setup            SS      -194.57 ps   -194.57 ps   0.00 ps
mac_grant[0]     clock to output  SS      543.61 ps    544.10 ps    -0.49 ps
s_axi_rdata[0]   clock to output  SS      600.67 ps    601.31 ps    -0.64 ps
mac_req_valid    hold             FF      182.19 ps    182.19 ps    0.00 ps
dfe_i[0]         hold             FF      177.75 ps    177.75 ps    0.00 ps
nav_valid        hold             FF      180.97 ps    180.97 ps    0.00 ps
mac_grant[0]     clock to output  FF      322.56 ps    323.03 ps    -0.47 ps
s_axi_rdata[0]   clock to output  FF      347.48 ps    348.06 ps    -0.58 ps
===============  ===============  ======  ===========  ===========  ==========

The read-back compared 16 arcs and found none over 5 ps. The six that the
table leaves out, input hold at SS and input setup at FF, differ by
0.00 ps. The abstract, the netlist and both models agree on all 288 signal
pins.

8 Estimates
===========

The following figures rest on models or samples rather than on a full
analysis, and are estimates.

=====================  ==================================================================
Figure                 Rests on
=====================  ==================================================================
SRAM path timing       typical-only SRAM views, derated by 10% at every corner
Standard-cell power    activity without cell delays, parasitics estimated from placement
SRAM power, IR drop    the specification's assumed SRAM power and the SRAMs' Liberty
DRC                    the deck run on 50 of the die's 247 windows, which the sign-off
                       command samples, with the SRAMs taken as their LEF pins
LVS                    ASAP7 has no LVS deck, so metal and vias were traced to the
                       cells' pins and no device was extracted
Equivalence            2 of 29,898 compare points on 20,000 random cycles, not a proof
=====================  ==================================================================

The DRC run on the sampled windows found no violation and 27,380 markers in
17 rules that stock blocks break too, which are not judged (run 14
sign-off). The drc check alone, run again on the same final layout with
four other draws of windows (seeds 1 to 4), passed each time, with 27,171
to 29,057 markers in the rules that are not judged (run record
layout-run14, section 4). The draws may overlap, so the deck has not
covered the whole die. The two equivalence
points that rest on random cycles are ``u_energy.im_high_square[15]`` and
``u_energy.re_high_square[15]`` (run 14 sign-off).

9 Known limits
==============

The block is signed off by run 14, and the two misses of run 13 are
closed. The register clock slew at TT is 37.1 ps at worst against the
60 ps limit, with no pin over it (run 14 sign-off). Every port register
lies within 20.9 ps of its clock's mean, against the project's limit of
30 ps (run 14 checks). The release has the following known limits, from
run 14.

* The timing margins after the ECO are thin. With extracted parasitics,
  setup is +1.4 ps at SS in ``func`` and hold is +2.1 ps at FF in both
  modes (run 14 sign-off). The routed database was 0.1 ps short of hold
  at FF, and one Vt swap in the ECO brought it to +2.1 ps with the routing
  kept (run 14 layout).
* Every path through an SRAM rests on its typical-only view (section 8).
* DRC was judged on five draws of 50 of the die's 247 windows, the
  sign-off run's and four further seeds, each clean (section 8).
* Equivalence is not a full proof, because 2 of 29,898 compare points
  rest on 20,000 random cycles (section 8).
* The pin positions inside their regions are not frozen (section 2.2).
* The constraint files of the repository source the sign-off command's
  ``sdc.tcl`` (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so they
  can be read only where that file is installed. The hand-off SDC of
  section 7.1 stands alone.
* 64.6% of the cells on the final layout are RVT, so LVT is not the
  default that the block specification gives (section 9). SLVT is 8.34%
  of 68,048 cells against its limit of 25% (run 14 checks).
