=============================
Bromyard-LBT design review
=============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
reading only, for faults in ordinary operation, at limits, errors and mode
changes, and against the budgets. A second reading of the plan added cases
C1 to C6. The unit clock gates that were added for idle power
(specification, section 9) were reviewed in the same way against the RTL,
with the old and new RTL simulated side by side on random traffic, which
added cases G1 to G5. The table below gives each finding with its fix and the bench run
or flow run that covers it. Bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A burst of 16 NAV updates in 16 cycles needs 32 record reads on one
       read port, and the link has no ready, so updates are lost.
     - high
     - 16-entry update queue, valid bits in flops, updates ahead of the
       scan, stated rate and a sticky overflow bit (specification 5.2).
     - nav_burst
   * - R2
     - SRAM contents outlive a reset, so running sums stay wrong and random
       NAV records stay valid after power-up.
     - high
     - Clear sequence writes every SRAM word after ``core_rst_n`` and no port
       accepts until it ends (specification 2.2).
     - core_reset, gate simulation from random starts
   * - R3
     - An update accepted just before the scan is written after the scan
       read its channel, and the scan clears the busy flag inside a NAV.
     - high
     - The flag at a scan's end is the OR of active records, pending updates
       and writes since the scan read the channel (specification 5.3).
     - nav_tick
   * - R4
     - Back-to-back updates of one channel and class read stale records and
       move a record to an earlier expiry.
     - high
     - Forwarding of the in-flight write, and the scan clears a valid bit
       only if the record was not written since it was read.
     - nav_order
   * - R5
     - Expiry compares by magnitude fail across the 2\ :sup:`32` µs wrap.
     - high
     - Compare by the sign of the 32-bit difference; timebase loadable over
       AXI so a test can start before the wrap.
     - expiry_wrap
   * - R6
     - A channel-enable change between the SRAM write and the sum update
       splits a bin between history and running sum.
     - high
     - Enable sampled once per bin at entry and carried with it; bank gate
       open while a bin is in flight; slot starts at the first strobe.
     - enables
   * - R7
     - A port accepts in the first cycle after reset while the logic behind
       it is still in reset, and the transfer is lost.
     - medium
     - Accept condition from the last reset stage and the end of the clear
       sequence, with exact cycle counts (specification 2.2).
     - core_reset, axi_reset
   * - R8
     - The front end keeps running at idle and at 4 of 16 channels, so the
       power ratios are missed.
     - high
     - Unit clock gate on the front end from the registered OR of the
       enables, circular banks, held operands.
     - idle, quarter, power estimate (runs/)
   * - R9
     - The lag-64 write at t + 2 puts two multiplies in front of an SRAM pin
       and misses 1 ns.
     - medium
     - Product registered and written at t + 4, four banks in rotation.
     - placed timing (runs/)
   * - R10
     - The outline and TAPS were sized from the netlist before scan and
       hold buffers.
     - medium
     - Core sized with every flop at scan-flop area, TAPS chosen by the
       projected placed count.
     - floorplan check, runs/
   * - C1
     - A record that is unused or expired long ago holds an expiry more than
       2\ :sup:`31` µs behind ``now``, so a new update compares as earlier
       and is not written.
     - high
     - Invalid records count as earliest and are always written; only valid
       records are compared (specification 5.1).
     - nav_order
   * - C2
     - A disabled channel keeps its last idle energy decision, so its engine
       counts down and grants without sensing.
     - high
     - Disabling returns the engine to idle and drops the grant; energy is
       busy until the first whole slot after enabling (specification 3.5,
       6.2).
     - enables
   * - C3
     - Stopping the front-end clock freezes a valid bin, which the back end
       takes twice when the front end restarts.
     - high
     - Bin valid forced low while the front end is stopped, and every valid
       bit cleared at a start (specification 3.1).
     - enables
   * - C4
     - A reset of one domain alone after an odd number of toggle events
       raises a false timebase load or repeats an old one.
     - high
     - The core copy of each toggle follows it while either domain is in
       reset, and no event is raised then (specification 2.3).
     - core_reset, axi_reset
   * - C5
     - One LFSR step per draw lets colliding nodes share all but one bit of
       their next draw.
     - medium
     - Each draw advances the LFSR by 32 steps (specification 6.3), and the
       seed is a register so that neighbouring chips differ.
     - draws
   * - C6
     - Loading the timebase while NAV records are live lengthens or
       shortens them by the size of the jump.
     - medium
     - A load is refused while any record is valid or an update is pending,
       and STATUS bit 1 reports it (specification 4.2).
     - expiry_wrap
   * - G1
     - The channel-bank gate enables of the energy detector and the
       correlators, written only on a change, put about eight logic levels
       and a gate's setup in front of the tightest enable paths of the
       block, for 0.06 mW.
     - medium
     - Change withdrawn: each enable is a register loaded in every cycle,
       beside its gate.
     - placed and routed timing, run 12; sign-off slack, run 14
   * - G2
     - The NAV and AXI port registers, loaded only with their valid, sit
       under a gate whose enable comes from their own pin, against the rule
       that a port register has no logic in front of it.
     - low
     - Change withdrawn: port registers load in every cycle (specification,
       section 9).
     - port-arrival check, runs 12 and 14
   * - G3
     - The east output registers, loaded only when a source differs, drive
       a 48-bit comparator inside the east output budget.
     - low
     - Change withdrawn: ``mac_class`` and ``mac_grant`` load in every
       cycle and have no other load.
     - routed timing, run 12; sign-off slack, run 14
   * - G4
     - A core reset while the engine clock is stopped leaves no trace in the
       bench, so a unit gate enable without its reset term is not caught
       (an engine keeps its contention window through the reset).
     - low
     - The ``core_reset`` run resets the core with every channel disabled
       and the engine and class clocks stopped, then draws with an engine
       whose window must have returned to CWmin.
     - core_reset
   * - G5
     - Keeping every generate and propagate node of the prefix adder keeps
       nodes that feed no sum bit, so cells serve no function.
     - low
     - Only the group generates below the top bit, each of which feeds a
       sum bit, are kept.
     - equivalence of RTL and netlists, runs 12 and 14

2 Spare cells and ECO 1
=======================

The plan for spare cells and the first metal-only change was reviewed in
the same way, by reading only, against the requirements, the plan and the
released specification and RTL, with cases worked through it. The table
below gives each finding with its fix and the run that covers it. The bench
runs are those of the patched bench in ``eco/eco1``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A write of 0x4 cannot clear STATUS bit 2, because the clear is raised
       only for data bits 1:0 and the clear mask holds two bits.
     - high
     - Mask bit 2 on a spare flop of the AXI register clock, bit 2 in the
       clear condition and the read word (interface 3.2).
     - discard_w1c (writes of 0x4 and 0x5)
   * - E2
     - No gated branch near the bit is open at every set and clear edge: a
       clear with no NAV traffic or a request with every channel disabled
       is lost.
     - high
     - The bit's flop is clocked from an ungated ``core_clk`` leaf.
     - discard_set (set with every channel disabled), discard_w1c (clear
       with no NAV traffic)
   * - E3
     - A dont_touch spare flop stops the tree builder, and a spare flop off
       every chain fails the chain check.
     - high
     - Spare flops go in after stitching without dont_touch, and the chain,
       gating and scan checks leave out unused spares by name
       (specification 8.1).
     - run 15, base layout through the tree and the checks
   * - E4
     - A detailed route over the routed database does not converge, and a
       full reroute moves slack by more than the margins.
     - high
     - Only the ECO's nets are rerouted, and every other net keeps its
       wiring. The router misses corner and end-of-line spacing against a
       held wire, so the route stage checks the changed nets' area with the
       router's rule check and mends each marker by a patch (a line end
       extended) or a further route round of the nets it names.
     - run 15, ECO 1 (nets_rerouted, base_layers; routing and drc failed
       on 61 markers); run 16, ECO 1 routed in rounds (nets_rerouted,
       base_layers, routing and drc)
   * - E5
     - An ECO flop stitched between flops of another clock leaf misses
       shift hold by about 30 ps.
     - high
     - Each ECO flop joins its chain between two flops of its own leaf,
       with spare buffers for hold on its two links.
     - runs 15 and 16, ECO 1 scan shift simulation and shift-mode hold
   * - E6
     - A set window taken from the clearing flag misses R0 + 258, and one
       taken as out of reset and not ready sets the bit at L and L + 1.
     - low
     - The window is R0 + 2 to R0 + 258 after a full reset, and R0 + 259
       and L to L + 2 never set the bit (specification 2.2).
     - discard_set (R0 + 258, R0 + 259, L to L + 2)

3 Result
========

Run 14, one ``make signoff`` from a clean checkout of commit 687ecdc,
gave SIGNOFF PASS with every project check met, so every case above that
names a bench run or the sign-off run is covered on the signed-off layout
(run record layout-run14).

For section 2, run 15's base layout gave SIGNOFF PASS with every project
check met, and ECO 1 on it, routed in rounds by run 16, gave SIGNOFF PASS
with every project check met on its own configuration, with no cell added
or moved and only its 73 changed nets rerouted, so E1 to E6 are covered on
signed-off layouts (run records layout-run15 and layout-run16). The two
layouts come from separate make runs, not from one ``make signoff`` of a
clean checkout.
