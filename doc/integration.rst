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

Release 1.1 is ECO 1 on the base layout with spare cells. The base layout
was built by run 15 (run record layout-run15), and ECO 1 was rebuilt on
that same base layout by run 16 with a new route of its changed nets. Both
layouts are signed off. Each sign-off run gave SIGNOFF PASS with every
project check met, and ``signoff run --release`` passed on each of the two
configurations. Release 1.1 follows release 1.0 (run 14).

Release 1.2 is ECO 2 on ECO 1 and the base layout of run 18 (run record
layout-run18). Run 18 signed off a base layout of the same netlist with its
own detailed route, ECO 1 again on it, and ECO 2 on that ECO 1, each with
SIGNOFF PASS and every project check met, and ``signoff run --release``
passed on the three configurations at commit 5514c91. ECO 2 is metal
revision 3 (section 1.4), and the views of section 7 are ECO 2's of run 18.
Run 18's base differs from release 1.1's in its metal and in two cells of
its timing ECO, so release 1.2 is a full mask set, and its ECO 1 and ECO 2
are changes of run 18's masks, not of release 1.1's. Sections 2 to 6, 8
and 9 give release 1.1's figures from runs 15 and 16 unless a label names
run 18, and section 1.5 compares the main figures of run 18's three
layouts.

1.1 Source of the figures
-------------------------

The measured figures of sections 2 to 6, 8 and 9 come from runs 15 and 16,
those of sections 1.5 and 7 from run 18, and each names its source by a
label of the following table. The hand-off of
release 1.1 is ECO 1's layout of run 16, so the figures of timing, IR drop,
power, scan and the views are ECO 1's from run 16. The outline, the pin
positions, the supply grid and the clock tree at the layout stage belong
to base layers that ECO 1 did not change, so they are given from the base
layout of run 15, and their labels say so. Section 1.3 compares the main
figures of the two layouts, and sections 1.2 and 2.3 give ECO 1's changes
at the interface and the spare cells. The further DRC draws of section 8
on the base layers come from run 14, since none were drawn on run 15's
base layout.

The base layout of run 15 was built by one ``make signoff JOBS=8
SIGNOFF_FLAGS=--record`` from a clean clone of 0cf5b36 with an empty build
folder, up to detailed routing. A second ``make signoff`` in the same build
folder, at 6d7e43e, redid the timing ECO and final finishing and ran the
base sign-off and its checks (run record layout-run15, sections 1 and 6).
Run 15 also built a first ECO 1, whose sign-off run failed routing and drc
on spacing between its rerouted nets and their neighbours. No figure of
that ECO 1 is used here.

Run 16 rebuilt ECO 1 with the route of the changed nets from b3d1a2f.
``make signoff-eco1`` ran in a build folder that held a copy of run 15's
base stages, so ECO 1 stands on the same base layout. It made the patched
copy, its synthesis and the ECO edit, and routed the 73 changed nets in
four rounds (route, patch, route, patch). The router's own check of the
changed nets' area found 61, 13, 4 and 0 markers between a changed net and
another after the four rounds. The patch rounds extended 52 and then 4
line ends by 10 nm, and the second route round routed 3 nets again. The
same make then ran final finishing, ECO 1's project checks, the
port-register arrivals and the power estimate. Its own sign-off run failed
routing and drc only because ``signoff/pending`` still held rows for them
with nothing failing under them. Commit 6a3148f empties that list and
changes no other file. At 6a3148f, ``make views`` was run on the new final
database, and the recorded sign-off run of ECO 1's configuration gave
SIGNOFF PASS with 29 checks passed, its power and ir checks included.

``signoff run --release`` gave SIGNOFF PASS on both configurations, with 30
checks passed on ECO 1 at 6a3148f and 29 on the base (run 15's base layout,
at b3d1a2f, lock check passed). One ``make signoff`` from a clean checkout
of the final commit, in a single pass, has not been run. A clean rebuild of
the base started at 8b707b1 was stopped in detailed routing when the
machine ran out of memory while an ECO route trial ran beside it. Release
1.1's base layout is therefore run 15's, built from 0cf5b36 with the timing
ECO redone at 6d7e43e, and ECO 1's layout is run 16's. Run 14 (release 1.0)
is one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` from a clean clone.
The labels of the runs are given in the following table.

=====================  ==========================================================  ===========
Label                  What was run                                                Commit
=====================  ==========================================================  ===========
run 14 layout          ``make signoff`` from a clean clone, stages synthesis to    687ecdc
                       final finishing, the ECO included
run 14 sign-off        whole ``signoff run`` on the final layout, recorded,        687ecdc
                       SIGNOFF PASS
run 14 checks          project checks, port-register arrivals and power estimate   687ecdc
                       run by the same ``make signoff``
run 14 views           ``make views`` on the run 14 final database                 ba4c32a
run 15 layout          base layout, ``make signoff`` from a clean clone, stages    0cf5b36,
                       synthesis to detailed routing, then the timing ECO and      6d7e43e
                       final finishing redone by ``make signoff`` in the same
                       build folder
run 15 sign-off        whole ``signoff run`` on the base final layout, recorded,   6d7e43e
                       SIGNOFF PASS
run 15 checks          project checks, port-register arrivals and power estimate   6d7e43e
                       of the base layout, run by the same ``make signoff``
run 16 ECO 1 layout    ECO 1 rebuilt from spare cells on a copy of run 15's base   b3d1a2f
                       stages, its 73 changed nets routed in four rounds
                       (``make signoff-eco1``)
run 16 ECO 1 sign-off  whole ``signoff run`` of ECO 1's configuration on its       6a3148f
                       layout, recorded, SIGNOFF PASS
run 16 ECO 1 checks    project checks, port-register arrivals and power estimate   b3d1a2f
                       of ECO 1's layout, run by the same ``make signoff-eco1``
run 16 views           ``make views`` on ECO 1's final database of run 16          6a3148f
run 18 base            run 17's routed base, timing ECO with the load split,       dac50e0
                       final finishing, sign-off run and project checks, one
                       ``make signoff`` in a copy of run 17's build folder
run 18 ECO 1           ECO 1 on run 18's base, sign-off run and project checks,    dac50e0
                       the same ``make signoff``
run 18 ECO 2           ECO 2 on run 18's ECO 1 from its route on, sign-off run     0ed75be
                       and project checks (``make signoff-eco2``), its edit made
                       by the ``make signoff`` at dac50e0
run 18 views           ``make views`` on ECO 2's final database of run 18          0ed75be
run 18 release         ``signoff run --release`` on the three configurations,      5514c91
                       SIGNOFF PASS on each
=====================  ==========================================================  ===========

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

The following table gives the main figures of the base layout from run 15
and of ECO 1 from run 16, each from the sign-off run or the project checks
of its configuration.

============================  ====================  ====================
Figure                        Base (run 15)         ECO 1 (run 16)
============================  ====================  ====================
Sign-off verdict              SIGNOFF PASS          SIGNOFF PASS
Release check                 SIGNOFF PASS          SIGNOFF PASS
Setup at SS, both modes       +1.08 ps              +0.99 ps
Hold at FF, both modes        +2.55 ps              +2.59 ps
Clock slew at TT              34.93 ps              34.95 ps
Port skew (sign-off)          24.3 ps               24.0 ps
IR drop, VDD and VSS          2.547%, 2.370%        2.547%, 2.370%
Cells, final                  68,653                68,653
Frozen base                                         0 added, 0 moved,
                                                    73 nets rerouted
Routing                       no violation          no violation
DRC, sampled windows          no error              no error
============================  ====================  ====================

The release check is the ``signoff run --release`` of section 1.1, made
on the same layouts.

1.4 ECO 2
---------

ECO 2 is the block's second metal-only change, metal revision 3, made from
spare cells on ECO 1's layout. It repairs two faults of release 1.1 and
times the scan enable. The following table gives what it changes at the
interface (interface specification, sections 1, 2.2, 3.1 and 3.2, and
block specification, sections 5.2 and 5.3, as patched in ``eco/eco2``).

===============  ==================================  ==================================
Item             Release 1.1                         ECO 2
===============  ==================================  ==================================
ID               0x4C425402                          0x4C425403
AXI write        takes effect at the handshake edge  takes effect one ``axi_clk`` edge
                 K, whether or not both valids are   after K, and only if AWVALID and
                 still high                          WVALID were both high at K
BVALID           rises at K                          rises at K + 1 (``axi_clk``) with
                                                     the write, never for a dropped one
AXI read         RDATA and RVALID at G + 1 for any   the same edge, only if ARVALID was
                 address handshake G                 high at G
NAV queue        a backlog is served back to back    while a scan runs, the edge after
                 and the scan reads only when the    each update's second read belongs
                 queue is empty                      to the scan, so the last scan read
                                                     falls by T + 194
``scan_en``      held by case analysis in both       timed from its port in ``shift``
                 modes, untimed                      with its 5 ns budget
===============  ==================================  ==================================

A master that enters reset between AWREADY and the handshake therefore
leaves every register, STATUS bit and core action as it was. Software that
waits for BVALID sees every write one ``axi_clk`` cycle later than in
release 1.1, and a read whose address is taken at G still returns every
write whose effect edge is G or earlier. A flood of NAV updates no longer
delays the expiry of other records, and the flags of a scan load by
T + 198 whatever the updates. The base layers of ECO 2 are those of the
base layout, and its metal differs from ECO 1's only in the nets that it
changed.

1.5 Run 18 figures
------------------

The following table gives the main figures of run 18's three layouts, each
from the sign-off run or the project checks of its configuration.

============================  ====================  ====================  ====================
Figure                        Base (run 18)         ECO 1 (run 18)        ECO 2 (run 18)
============================  ====================  ====================  ====================
Sign-off verdict              SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
Release check                 SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
Setup at SS, both modes       +2.89 ps              +3.95 ps              +4.97 ps
Hold at FF, both modes        +1.43 ps              +0.61 ps              +0.66 ps
Worst slew, FF                0.2699 ns             0.2699 ns             0.2699 ns
Clock slew at TT              35.45 ps              35.45 ps              35.45 ps
Port skew (sign-off)          22.7 ps               22.5 ps               25.1 ps
IR drop, VDD                  2.547%                2.547%                2.547%
Cells, final                  68,655                68,655                68,655
Frozen base                                         0 added, 0 moved,     0 added, 0 moved,
                                                    73 nets rerouted      51 nets rerouted
Routing                       no violation          no violation          no violation
DRC, sampled windows          no error              no error              no error
============================  ====================  ====================  ====================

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
Die    188.325     125.550      23,644.2    block specification, run 15 sign-off
Core   183.978     121.230      22,303.7    block specification, run 15 sign-off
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
the base layout of run 15, measured at the pin centres. Positions run from
the west end of the north edge and from the south end of the west and east
edges. Every group lies where it lay in run 14, and ECO 1 moved no pin
(run 16 ECO 1 sign-off).

=====  ===============================  =====  =====  ==================  ==================  ===============
Edge   Group                            Pins   Layer  Region (um)         Run 15 (um)         Source
=====  ===============================  =====  =====  ==================  ==================  ===============
North  scan_en, scan_in, scan_out       49     M5     5.650 to 37.665     5.676 to 37.644     run 15 layout
North  s_axi_* inputs                   65     M5     37.665 to 84.746    78.540 to 84.684    run 15 layout
North  core_clk, axi_clk, core_rst_n,   5      M5     84.746 to 103.579   103.116 to 103.500  run 15 layout
       axi_rst_n, tick_1us
North  s_axi_* outputs                  41     M5     103.579 to 131.828  103.596 to 129.132  run 15 layout
North  nav_valid, nav_duration,         22     M5     131.828 to 182.675  152.076 to 182.604  run 15 layout
       nav_channel, nav_bss
West   dfe_valid, dfe_i, dfe_q          25     M4     49.160 to 120.550   100.620 to 112.812  run 15 layout
East   mac_req_valid, mac_req           33     M4     49.160 to 120.550   49.164 to 102.348   run 15 layout
East   mac_grant, mac_class             48     M4     49.160 to 120.550   67.596 to 103.308   run 15 layout
=====  ===============================  =====  =====  ==================  ==================  ===============

The west and east regions start 5 um above the SRAM row and end 5 um below
the north edge. The clock pins are placed at x = 103.116 um (``core_clk``)
and 103.212 um (``axi_clk``) in the run 15 layout.

2.3 Spare cells
---------------

Sixty groups of spare cells stand on a 12 x 5 grid over the logic area
above the SRAM row (block specification, section 8.1), one group in each
square of about 15 um, none over or beside an SRAM. A group holds a NAND2x1,
NOR2x1, AOI21x1, OAI21x1, XOR2x1, INVx1, two BUFx2 and an SDFHx1, all LVT,
with every input tied low through its own TIELOx1 and every output open.
The instances are named ``spare_cCC_rRR_KIND`` by column and row. ECO 1 used
33 of them (30 gates, one buffer and two flops, in ten groups near the
AXI registers and the core reset logic). ECO 2 used 20 more (15 gates,
four buffers and one flop, near the AXI registers, the ``scan_en`` pin and
the NAV unit) and returned ECO 1's two spares of ID bit 0, so the
following spares are left for later changes (run 18 ECO 2).

=========  =====================  =========  ============  ============
Kind       Cell                   Placed     Left, ECO 1   Left, ECO 2
=========  =====================  =========  ============  ============
NAND2      NAND2x1_ASAP7_75t_L    60         53            48
NOR2       NOR2x1_ASAP7_75t_L     60         53            50
AOI21      AOI21x1_ASAP7_75t_L    60         52            51
OAI21      OAI21x1_ASAP7_75t_L    60         56            53
XOR2       XOR2x1_ASAP7_75t_L     60         60            60
Inverter   INVx1_ASAP7_75t_L      60         56            55
Buffer     BUFx2_ASAP7_75t_L      120        119           115
Scan flop  SDFHx1_ASAP7_75t_L     60         58            57
=========  =====================  =========  ============  ============

The tie cells stay, one for each group, since the unused spares still
hang on them. A NOR2 can also be built from an AOI21 and a NAND2 from an
OAI21 with two inputs joined, and an inverter from any two-input inverting
gate, which ECO 1 and ECO 2 did.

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
core_clk   SS      8901   473.1      456.9     493.3     17.7              run 15 layout
core_clk   FF      8901   275.8      264.4     291.2     15.4              run 15 layout
axi_clk    SS      767    466.9      458.9     476.8     6.2               run 15 layout
axi_clk    FF      767    278.1      271.2     284.8     6.7               run 15 layout
=========  ======  =====  =========  ========  ========  ================  ==============

On ECO 1's final layout, with extracted parasitics, its sign-off run
measured the mean arrivals and the port register farthest from its clock's
mean that are given in the following table. These are the figures that the
port budgets count from.

=========  ======  =========  ====================  =============  =====================
Clock      Corner  Mean (ps)  Farthest port         Project limit  Source
                              register (ps)         (ps)
=========  ======  =========  ====================  =============  =====================
core_clk   SS      456.6      19.7                  30             run 16 ECO 1 sign-off
core_clk   TT      335.5      22.5                  30             run 16 ECO 1 sign-off
core_clk   FF      267.9      24.0                  30             run 16 ECO 1 sign-off
axi_clk    SS      463.4      6.9                   30             run 16 ECO 1 sign-off
axi_clk    TT      343.8      6.4                   30             run 16 ECO 1 sign-off
axi_clk    FF      276.6      8.7                   30             run 16 ECO 1 sign-off
=========  ======  =========  ====================  =============  =====================

The sign-off command allows 5% of the period from the mean and passes all
six rows. Every row also meets the project's own limit of 30 ps. The
project's port-register check, which reads ECO 1's final database with
the extraction of its route at SS and FF, gives the same means and spreads
to 0.1 ps and passes with the farthest register 24.0 ps from its clock's
mean (``u_corr64.g_lag64_history.bank_write[0]``, ``core_clk`` at FF,
run 16 ECO 1 checks).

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
On ECO 1's final layout the worst output setup slack was +129.8 ps at SS
(``mac_class[19]``) and the worst output hold slack +44.2 ps at FF
(``scan_out[0]``), from the run 16 ECO 1 sign-off.

The SDC files (``constraints/bromyard_lbt_func.sdc`` and
``constraints/bromyard_lbt_shift.sdc``) give every budget against the mean
arrival of its clock at the block's registers, not against the clock pin.
Once the tree is built, the sign-off command's ``at_mean_arrival`` adds a
reference pin for that mean at each corner. An outside budget therefore
starts when the edge reaches the block's registers, which is the pin edge
plus the mean insertion delay of section 3.2 (456.6 ps at SS and 267.9 ps
at FF for ``core_clk`` in the run 16 ECO 1 sign-off).

The chip must time the port paths with that latency on the block's clock
pins, for example by balancing its own registers at the far end of each
port path to the block's register arrival rather than to its pin. If it
balances to the pin instead, every output of the block launches one
insertion delay late, which leaves about 193 ps of the 650 ps east-edge
output budget at SS, and every input is captured one insertion delay late,
which costs hold margin. The insertion delay changes by about 189 ps
between SS and FF, and the chip's tree must follow it across corners.

4 Resets
========

Each clock has its own synchronous, active-low reset. Each is sampled by a
port register at the north edge and passed through two more register
stages, so the chip must drive both resets synchronously to their clocks
within the 500 ps input budget. Either reset can be asserted alone.
``core_rst_n`` is held low for at least three ``core_clk`` edges, and
``axi_rst_n`` for at least four ``axi_clk`` edges. The following table gives
what each does, with edges counted on its own clock (block specification,
section 2.2).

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

R0 and A0 are the first edges at which the reset is sampled high. The AXI
logic enters reset three edges after ``axi_rst_n`` is first sampled low, so
after a reset of four edges or more it is in reset by A0 - 1 and offers no
write or read response at A0 or later. When
``core_rst_n`` is first sampled low at edge L, transfers sampled from L on
are discarded, and from L + 3 ``mac_grant`` is 0 and ``mac_class`` is all
ones. While the core is in reset or clearing, no core port accepts a
transfer. An AXI request for a core action (timebase load, seed load,
status clear) whose handshake edge H lies from L + 1 to R0 + 1 has no
effect, and one written from R0 + 2 on acts at H + 2 (a timebase load as in
the block specification, section 4.2). Neither reset alone raises a false
event on a crossing between the domains (block specification, section 2.3).
After a core reset alone, software writes LFSR_SEED again, and
TIMEBASE_LOAD where it uses one, once the core accepts transfers
(R0 + 260).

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
VDD    M9     9       1.6         21.6        8.96                run 15 layout
VSS    M9     9       1.6         21.6        5.36                run 15 layout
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

=====  ========  =========  ========  ==============  ===========================  =====================
Rail   Drop (%)  Drop (mV)  Limit     Share of limit  Worst point                  Source
=====  ========  =========  ========  ==============  ===========================  =====================
VDD    2.547     17.8       3%        84.9%           ``u_nav.u_nav_mem``          run 16 ECO 1 sign-off
VSS    2.370     16.6       3%        79.0%           ``u_lag16_mem[0]``           run 16 ECO 1 sign-off
=====  ========  =========  ========  ==============  ===========================  =====================

The analysis is static at TT (0.7 V) with ideal supplies at the 9 M9 pins
of each net, and it takes the SRAM power from their Liberty views and the
assumed figures of section 5.3. Both rows are therefore estimates.

5.3 Power in the three load cases
---------------------------------

Standard-cell power at TT is estimated by ``scripts/power_estimate.py``
(``make power``) from ECO 1's final database, with the bench cases of its
patched copy. The script writes the netlist, runs the bench on it with
Verilator in the workload, idle (armed, all channels disabled) and quarter
(4 of 16 channels) runs, and reads the activity of 40 us of each (5,000 to
45,000 ns) into OpenROAD at TT with parasitics estimated from placement.
The SRAMs are not counted in the ratios. For them the specification
assumes 1.5 mW per 1R1W macro and 2.0 mW per 256x64 macro, which gives
12.5 mW for three 1R1W and four 256x64 macros in every case.

The following table gives the three cases.

==========  ================  ============  =========  ==============  ==========  ==========================
Case        Standard cells    Ratio to      Limit      SRAMs, assumed  Total       Source
            (mW)              full load                (mW)            (mW)
==========  ================  ============  =========  ==============  ==========  ==========================
Full load   25.507            100%                     12.5            38.0        run 16 ECO 1 checks
Quarter     16.457            64.5%         70%        12.5            29.0        run 16 ECO 1 checks
Idle        3.074             12.1%         15%        12.5            15.6        run 16 ECO 1 checks
==========  ================  ============  =========  ==============  ==========  ==========================

The bench passed on the placed netlist in all three runs (run 16 ECO 1
checks).

Every figure in the table is an estimate. The SRAM column and the totals
rest on the specification's assumed figures, and the activity comes from a
simulation without cell delays, so glitch power is left out. The SRAMs' own
Liberty views, which are the kit's fake macro views, give 27.8 mW for the
seven macros at TT in each case (run 16 ECO 1 checks). The table leaves
that figure out in favour of the specification's. The sign-off run's own
power check gave 65.9 mW at TT on the workload run, of which it attributes
40.4 mW to the SRAMs (run 16 ECO 1 sign-off).

6 Scan
======

Scan uses 24 chains, which are given in the following table. No chain mixes
clocks. ECO 1 stitched its two flops into chain 15 (``core_clk``) and
chain 23 (``axi_clk``), each between two flops of its own clock leaf
(run 16 ECO 1 layout).

=========  ========  ======  ===============  ===================
Chains     Clock     Count   Flops per chain  Source
=========  ========  ======  ===============  ===================
0 to 21    core_clk  22      404 to 406       run 16 ECO 1 checks
22, 23     axi_clk   2       383, 385         run 16 ECO 1 checks
=========  ========  ======  ===============  ===================

The limit is 500 flops per chain. Every flop is an SDFHx1, which has only
an inverting output, so the data is inverted at every flop of a chain. All
are LVT but one, which the timing ECO swapped to SDFHx1_ASAP7_75t_R for
hold (run 15 layout). ``scan_en`` is the test enable of every clock gate,
and ``shift`` holds it at 1. ``scan_out`` is tied low in the RTL and driven
by the chains only after layout, so equivalence is checked with
``scan_en`` at 0 and the scan outputs are not compared.

7 Views
=======

``make views`` builds the hand-off views from ECO 2's final database into
``build/eco2/views``, with ECO 2's patched constraints, and reads each of
them back. The views of this section were built from ECO 2's final
database of run 18 (run 18 views), the database that ECO 2's sign-off run
judged. The following table lists the files.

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
table gives the reference registers of the run 18 views. Both modes have
the same ones, since ECO 2's shift mode no longer holds ``scan_en`` by case
analysis.

=====  =========  ===========  ===========  ====================================================
Mode   Clock      SS mean      FF mean      Reference pin
=====  =========  ===========  ===========  ====================================================
func   core_clk   457.3 ps     268.5 ps     u_pfb.history_i[0][90]$_DFF_P_/CLK
func   axi_clk    463.2 ps     276.4 ps     u_axi_regs.lfsr_seed[26]$_SDFF_PP1_/CLK
shift  core_clk   457.3 ps     268.5 ps     u_pfb.history_i[0][90]$_DFF_P_/CLK
shift  axi_clk    463.2 ps     276.4 ps     u_axi_regs.lfsr_seed[26]$_SDFF_PP1_/CLK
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
with the netlist, SPEF and SDC. In the run 18 views the OCV adds up to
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
the run 18 views.

===============  ===============  ======  ===========  ===========  ==========
Port             Check            Corner  Model        Block        Difference
===============  ===============  ======  ===========  ===========  ==========
mac_req_valid    setup            SS      -203.54 ps   -203.54 ps   0.00 ps
dfe_i[0]         setup            SS      -202.03 ps   -202.03 ps   0.00 ps
nav_valid        setup            SS      -197.36 ps   -197.36 ps   0.00 ps
mac_grant[0]     clock to output  SS      547.29 ps    547.78 ps    -0.49 ps
s_axi_rdata[0]   clock to output  SS      601.88 ps    602.64 ps    -0.76 ps
mac_req_valid    hold             FF      187.14 ps    187.14 ps    0.00 ps
dfe_i[0]         hold             FF      180.64 ps    180.64 ps    0.00 ps
nav_valid        hold             FF      184.88 ps    184.88 ps    0.00 ps
mac_grant[0]     clock to output  FF      326.65 ps    327.12 ps    -0.47 ps
s_axi_rdata[0]   clock to output  FF      347.97 ps    348.69 ps    -0.72 ps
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
Equivalence            2 of 29,904 compare points on 20,000 random cycles, not a proof
=====================  ==================================================================

On ECO 1's layout the DRC run on the sampled windows found no error in the
rules that are judged, and 27,536 markers in 17 rules that stock blocks
break too, which are not judged (run 16 ECO 1 sign-off). On the base layout
it found no error and 27,464 such markers (run 15 sign-off). The drc check
alone, run again on ECO 1's layout with a second draw of windows (seed 1),
found no error and 29,286 markers in the rules that are not judged (run
16 ECO 1 sign-off). No further windows were drawn on the base layout of
release 1.1. The drc check alone,
run again on run 14's final layout with four other draws of windows (seeds
1 to 4), passed each time, with 27,171 to 29,057 markers in the rules that
are not judged (run record layout-run14, section 4). The draws may overlap,
so the deck has not covered the whole die. The two equivalence points that
rest on random cycles are ``u_energy.im_high_square[15]`` and
``u_energy.re_high_square[15]`` (run 16 ECO 1 sign-off).

9 Known limits
==============

Release 1.1 is signed off on both layouts (run 15 sign-off for the base,
run 16 ECO 1 sign-off for ECO 1), and ``signoff run --release`` passed on
each (section 1.1). The register clock slew at TT is 34.95 ps at worst
against the 60 ps limit, with no pin over it (run 16 ECO 1 sign-off).
Every port register lies within 24.0 ps of its clock's mean, against the
project's limit of 30 ps (run 16 ECO 1 checks). The release has the
following known limits.

* The timing margins are thin. With extracted parasitics, setup is
  +1.08 ps at SS in ``func`` and hold is +2.55 ps at FF in both modes on
  the base layout (run 15 sign-off), and +0.99 ps and +2.59 ps on ECO 1's
  layout (run 16 ECO 1 sign-off). The routed base database had +1.1 ps
  of setup at SS and +0.7 ps of hold at FF, and one Vt swap in the timing
  ECO brought hold to +2.6 ps with the routing kept (run 15 layout).
* Release 1.1 has not been built by one ``make signoff`` from a clean
  checkout of its final commit. Its base layout is run 15's and its ECO 1
  layout run 16's (section 1.1).
* Every path through an SRAM rests on its typical-only view (section 8).
* The DRC deck ran on 50 of the die's 247 windows in each sign-off run,
  run 15's of the base and run 16's of ECO 1, and on one further draw of
  50 windows on ECO 1's layout. The four further draws that section 8
  gives were made on run 14's final layout.
* Equivalence is not a full proof, because 2 of 29,904 compare points
  rest on 20,000 random cycles (section 8).
* The pin positions inside their regions are not frozen (section 2.2).
* The constraint files of the repository source the sign-off command's
  ``sdc.tcl`` (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so they
  can be read only where that file is installed. The hand-off SDC of
  section 7.1 stands alone.
* 64.1% of the cells on the final layout are RVT, so LVT is not the
  default that the block specification gives (section 9). SLVT is 8.26%
  of 68,653 cells against its limit of 25%, on both layouts (run 15
  checks, run 16 ECO 1 checks).
