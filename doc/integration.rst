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

The release is not signed off. The recorded sign-off run on the final
layout of run 13 is SIGNOFF OPEN with 27 checks passed and one open, the
register clock slew at TT (section 9).

1.1 Source of the figures
-------------------------

Every figure in this note comes from run 13 or from a rerun on its final
database, and the tables name its source by one of the labels in the
following table. The figures will
be renewed from the closure run, which replaces these rows.

=================  ==========================================================  ===========
Label              What was run                                                Commit
=================  ==========================================================  ===========
run 13 layout      netlist of the RTL of 482a9d0 from floorplan to finishing   d573ced
                   at the frozen outline
run 13 ECO         Vt swaps on the routed database, routing kept, then the     26a0667,
                   final finishing stage (``make final``)                      595cbd2
run 13 sign-off    whole ``signoff run`` on the final layout, recorded         595cbd2
run 13 checks      project checks and power estimate on the final database     595cbd2
power rerun        ``scripts/power_estimate.py`` again on the same database    118b24e
=================  ==========================================================  ===========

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
Die    188.325     125.550      23,644.2    block specification, run 13 sign-off
Core   183.978     121.230      22,303.7    block specification, run 13 sign-off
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
run 13. Positions run from the west end of the north edge and from the south
end of the west and east edges.

=====  ===============================  =====  =====  ==================  ==================  ===============
Edge   Group                            Pins   Layer  Region (um)         Run 13 (um)         Source
=====  ===============================  =====  =====  ==================  ==================  ===============
North  scan_en, scan_in, scan_out       49     M5     5.650 to 37.665     5.676 to 37.644     run 13 ECO
North  s_axi_* inputs                   65     M5     37.665 to 84.746    78.540 to 84.684    run 13 ECO
North  core_clk, axi_clk, core_rst_n,   5      M5     84.746 to 103.579   103.116 to 103.500  run 13 ECO
       axi_rst_n, tick_1us
North  s_axi_* outputs                  41     M5     103.579 to 131.828  103.596 to 129.132  run 13 ECO
North  nav_valid, nav_duration,         22     M5     131.828 to 182.675  152.076 to 182.604  run 13 ECO
       nav_channel, nav_bss
West   dfe_valid, dfe_i, dfe_q          25     M4     49.160 to 120.550   100.620 to 112.812  run 13 ECO
East   mac_req_valid, mac_req           33     M4     49.160 to 120.550   49.164 to 102.348   run 13 ECO
East   mac_grant, mac_class             48     M4     49.160 to 120.550   67.596 to 103.308   run 13 ECO
=====  ===============================  =====  =====  ==================  ==================  ===============

The west and east regions start 5 um above the SRAM row and end 5 um below
the north edge. The clock pins are placed at x = 103.116 um (``core_clk``)
and 103.212 um (``axi_clk``) in run 13.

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
core_clk   SS      8901   473.0      457.0     504.4     31.4              run 13 layout
core_clk   FF      8901   275.7      264.4     314.4     38.7              run 13 layout
axi_clk    SS      767    466.9      458.9     476.8     6.2               run 13 layout
axi_clk    FF      767    278.1      271.2     284.8     6.7               run 13 layout
=========  ======  =====  =========  ========  ========  ================  ==============

On the final layout, with extracted parasitics, the sign-off run measured
the mean arrivals and the port register farthest from its clock's mean
that are given in the following table. These are the figures that the port
budgets count from.

=========  ======  =========  ====================  =============  ================
Clock      Corner  Mean (ps)  Farthest port         Project limit  Source
                              register (ps)         (ps)
=========  ======  =========  ====================  =============  ================
core_clk   SS      454.0      24.8                  30             run 13 sign-off
core_clk   TT      333.7      29.1                  30             run 13 sign-off
core_clk   FF      266.6      31.9                  30             run 13 sign-off
axi_clk    SS      463.0      6.6                   30             run 13 sign-off
axi_clk    TT      343.4      6.2                   30             run 13 sign-off
axi_clk    FF      276.3      8.6                   30             run 13 sign-off
=========  ======  =========  ====================  =============  ================

The sign-off command allows 5% of the period from the mean and passes all
six rows. The project's own limit of 30 ps is missed at FF by one register
(section 9).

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
On the final layout the worst output setup slack was +155.8 ps at SS
(``mac_class[19]``) and the worst output hold slack +43.9 ps at FF
(``scan_out[2]``), from the run 13 sign-off.

The SDC files (``constraints/bromyard_lbt_func.sdc`` and
``constraints/bromyard_lbt_shift.sdc``) give every budget against the mean
arrival of its clock at the block's registers, not against the clock pin.
Once the tree is built, the sign-off command's ``at_mean_arrival`` adds a
reference pin for that mean at each corner. An outside budget therefore
starts when the edge reaches the block's registers, which is the pin edge
plus the mean insertion delay of section 3.2 (454.0 ps at SS and 266.6 ps
at FF for ``core_clk`` in run 13).

The chip must time the port paths with that latency on the block's clock
pins, for example by balancing its own registers at the far end of each
port path to the block's register arrival rather than to its pin. If it
balances to the pin instead, every output of the block launches one
insertion delay late, which leaves about 196 ps of the 650 ps east-edge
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

=====  =====  ======  ==========  ==========  ==================  ==========
Net    Layer  Straps  Width (um)  Pitch (um)  First strap x (um)  Source
=====  =====  ======  ==========  ==========  ==================  ==========
VDD    M9     9       1.6         21.6        8.96                run 13 ECO
VSS    M9     9       1.6         21.6        5.36                run 13 ECO
=====  =====  ======  ==========  ==========  ==================  ==========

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
VDD    2.547     17.8       3%        84.9%           ``u_nav.u_nav_mem``          run 13 sign-off
VSS    2.369     16.6       3%        79.0%           ``u_lag16_mem[0]``           run 13 sign-off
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
Full load   25.434            100%                     12.5            37.9        run 13 checks, power rerun
Quarter     16.393            64.5%         70%        12.5            28.9        run 13 checks, power rerun
Idle        3.024             11.9%         15%        12.5            15.5        run 13 checks, power rerun
==========  ================  ============  =========  ==============  ==========  ==========================

The standard-cell figures are those of the run 13 checks. The rerun at
commit 118b24e, with the same script on the same database at two threads,
took 8 min 35 s and gave the same summary to the last digit, bench
verdicts and activity windows included.

Every figure in the table is an estimate. The SRAM column and the totals
rest on the specification's assumed figures, and the activity comes from a
simulation without cell delays, so glitch power is left out. The SRAMs' own
Liberty views, which are the kit's fake macro views, give 27.8 mW for the
seven macros at TT in each case. The table leaves that figure out in favour
of the specification's. The sign-off run's own power check gave 65.8 mW at
TT on the workload run, of which it attributes 40.4 mW to the SRAMs.

6 Scan
======

Scan uses 24 chains, which are given in the following table. No chain mixes
clocks.

=========  ========  ======  ===============  ==============
Chains     Clock     Count   Flops per chain  Source
=========  ========  ======  ===============  ==============
0 to 21    core_clk  22      404 or 405       run 13 checks
22, 23     axi_clk   2       383, 384         run 13 checks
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
were built from the final database of run 13 (not signed off). The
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
the netlist and SPEF, each file gives the same worst slack as the
constraints it was written from. The following table gives the reference
registers of run 13.

=====  =========  ===========  ===========  ====================================================
Mode   Clock      SS mean      FF mean      Reference pin
=====  =========  ===========  ===========  ====================================================
func   core_clk   454.0 ps     266.6 ps     u_corr64.g_channel[12].product_sum[14]/CLK
func   axi_clk    463.0 ps     276.3 ps     u_axi_regs.lfsr_seed[21]/CLK
shift  core_clk   450.4 ps     270.6 ps     u_sample_in.run_delayed/CLK
shift  axi_clk    460.5 ps     282.9 ps     u_axi_regs.wdata_q[14]/CLK
=====  =========  ===========  ===========  ====================================================

7.2 Timing models
-----------------

The models are written from the functional SDC without ``set_driving_cell``
and ``set_load``, since ``write_timing_model`` counts the port driver into
every arc and the SDC load into every output table. They hold nominal arcs
without derates or uncertainty. Setup and hold are scalar, each output has
one clock-to-output table taken from its longest path, and the Liberty area
is the cell area, not the outline. A top level timed with the models must
allow the block's own OCV (about 28 ps more input setup at SS and 17 ps more
input hold at FF on run 13) and its shorter output paths (the shortest
clock-to-output at FF is about 26 ps below the model's), or be timed flat
with the netlist, SPEF and SDC.

7.3 Read-back
-------------

The LEF and both models are read into OpenROAD under a wrapper that holds
only the block, and a few arcs are timed there and on the final database
with its extraction, with zero port delays, ideal input edges and 10 fF
loads on both sides. ``make views`` fails where any arc differs by more
than 5 ps, which is below the hold uncertainty and above the table
interpolation error (under 1 ps). The following table gives the arcs of
run 13.

===============  ===============  ======  ===========  ===========  ==========
Port             Check            Corner  Model        Block        Difference
===============  ===============  ======  ===========  ===========  ==========
mac_req_valid    setup            SS      -191.58 ps   -191.58 ps   0.00 ps
dfe_i[0]         setup            SS      -199.33 ps   -199.33 ps   0.00 ps
nav_valid        setup            SS      -210.26 ps   -210.26 ps   0.00 ps
mac_grant[0]     clock to output  SS      538.98 ps    539.47 ps    -0.49 ps
s_axi_rdata[0]   clock to output  SS      598.14 ps    598.89 ps    -0.75 ps
mac_req_valid    hold             FF      178.00 ps    178.00 ps    0.00 ps
dfe_i[0]         hold             FF      178.64 ps    178.64 ps    0.00 ps
nav_valid        hold             FF      187.18 ps    187.18 ps    0.00 ps
mac_grant[0]     clock to output  FF      319.47 ps    319.94 ps    -0.47 ps
s_axi_rdata[0]   clock to output  FF      347.02 ps    347.69 ps    -0.67 ps
===============  ===============  ======  ===========  ===========  ==========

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

The DRC run on the sampled windows found no violation and 27,611 markers in
17 rules that stock blocks break too, which are not judged (run 13
sign-off).

9 Known limits
==============

The release has the following known limits, from run 13.

* The block is not signed off. The register clock slew at TT is open.
  6 of 9,668 register clock pins are over the 60 ps limit, the worst
  (``u_corr16.g_lag16_history.read_enable[0]``) at 106.25 ps. They are the
  far sinks of two leaf nets of the register tree, about 100 um long, to
  flops beside the lag-16 SRAMs. The same register arrives 31.9 ps from
  the ``core_clk`` mean at FF, against the project's limit of 30 ps.
* The pin positions inside their regions are not frozen (section 2.2).
* No hand-off view has been built (section 7).
* The margins are small, with setup at +5.8 ps at SS and hold at +4.6 ps
  at FF in both modes (run 13 sign-off). Every path through an SRAM rests
  on its typical-only view (section 8).
* The SDC files source the sign-off command's ``sdc.tcl``
  (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so they can be read
  only where that file is installed.
* Synthesis maps 64.8% of the cells to RVT, so LVT is not the default that
  the block specification gives (section 9). SLVT is 8.32% of 67,894 cells
  against its limit of 25%.
