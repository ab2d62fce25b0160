==============================================
Layout run 8: global and detailed routing
==============================================

1 Run
=====

``flow/route.tcl`` ran on the clock tree database of run 4 of the clock
tree record, with both corners loaded and 8 threads. The clock tree and
routing stages ran from the scripts as they stood just before commit
afa8c93, which committed them; they were not run again from the committed
scripts in this run. The machine that held the databases of this run was
later replaced, so its databases are gone and only the figures below, read
off its reports at the time, remain. It reads the
constraints once with the tree built, routes globally, repairs setup and
hold on global-route parasitics, legalizes, routes in detail on M2 to M7,
writes the database and then extracts with the platform's rules and the
sign-off resistances for timing at SS and FF.

2 Global route
==============

A first global route with the platform's adjustment of 0.25 on every layer
ended without overflow, but with the wires on the lowest layers::

   M2     502859   206104   40.99%
   M3     692943   232379   33.54%
   M4     534832   136239   25.47%
   M5     550074    60264   10.96%
   M6     387185    29555    7.63%
   M7     411745     2621    0.64%

M2 and M3 also carry the pin access, so the stage derates them harder
(0.50 and 0.40), M4 at 0.30 and M5 to M7 at 0.15. The route then moved
about a fifth of the M2 demand up and again ended without overflow::

   M2     331892   165940   50.00%
   M3     529936   216027   40.76%
   M4     476166   153778   32.30%
   M5     617975    73566   11.90%
   M6     438975    47818   10.89%
   M7     471762     4190    0.89%

On global-route parasitics 464 endpoints missed setup at SS, by up to
43.3 ps (5.48 ns in all), and 181 missed hold within the 10 ps margin, by
up to 3.9 ps. Repair left 18 setup misses, worst -21.8 ps (0.24 ns in all),
in the energy accumulators, and no hold miss. This is within the stage's
bar of -50 ps, so detailed routing went ahead.

3 Antenna check
===============

The first run spent over 20 minutes in ``check_antennas`` on the global
routes, in the antenna checker's net graphs, and was stopped. Neither the
ASAP7 technology LEF nor the cell and SRAM LEFs state any antenna rule, so
the check can find nothing. The stage now runs it only when a layer has a
rule, and says so in ``route.rpt``. The run was resumed from the global
route database (``global.odb``) with the rest of the stage unchanged.

4 Detailed route
================

Detailed routing, resumed from ``global.odb``, ended with no violation
after its seventh iteration. It took 3 h 58 min at 8 threads and peaked at
25.5 GB. The slack table of ``route.rpt`` after extraction, with the
sign-off resistances, read::

   ss  setup  worst   -7.8 ps   total    -28.5 ps
   ss  hold   worst   +3.4 ps
   ff  setup  worst +187.4 ps
   ff  hold   worst   +1.7 ps

The finishing stage (``flow/finish.tcl``) then placed 270,726 filler cells,
found VDD and VSS connected (PSM-0040) and wrote the GDS.

5 Sign-off run on the finished layout
=====================================

A whole ``signoff run`` on that finished layout, before any ECO, took
926 s at 8 jobs and failed on these items:

- structure: the AXI response bits, tied at OKAY, are constant outputs, and
  the byte-address bits 1:0 are unread. Both are by design (interface
  specification, section 3.1) and are now listed under ``[[allow]]`` with
  their reasons.
- electrical: ``scan_en`` had no buffer tree. The ``func`` constraints hold
  it at 0, and the repairs of placement, clock tree and routing leave a net
  under case analysis alone, so its 10,062 SE pins hung on one net with a
  slew of 616 to 670 ns at SS. About 11 other pins broke the slew limit at
  SS. The placement stage now lifts the case for its electrical repair, and
  the ECO stage repairs slew once more on the routed database.
- slack: SS setup -7.8 ps on 8 endpoints, from
  ``u_energy.accumulator_operand[0]`` to ``g_channel[8].accumulator[39]``.
  The ECO stage repairs it.
- record: no ``runs/signoff.csv`` yet.

Every other check passed, among them gate simulation, equivalence,
crossings, placement, macros, grid, routing, power, IR drop, DRC (50 of
247 windows), corners, parasitics, clocks and the constraint checks.

The project's own checks on that finished database: SLVT 7.72% of 65,699
cells, 94.00% of flops gated, 24 chains of at most 405 flops each shifting
without a mismatch, and no unknown control output in the four-state run.
Standard-cell power at TT from that netlist was 24.747 mW at full load,
4.748 mW idle (19.2%, above the 15% target) and 15.419 mW with 4 of 16
channels (62.3%). The idle figure is held up by the units clocked in idle:
``u_backoff`` 1.31 mW, ``u_nav`` 0.946 mW, ``u_axi_regs`` 0.683 mW and
``u_corr16`` 0.594 mW, with the clock tree in the rest. The placed estimate
of run 5 (``runs/power-trial.rst``), with ideal clocks and no hold
buffers, had given 8.7%.

6 Not run
=========

The global-route slack table of ``route.rpt`` was lost when the first run
was stopped; the figures above are the repair's own lines from the log.
