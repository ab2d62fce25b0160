=====================================
Flow run: port registers at placement
=====================================

1 Runs
======

Five runs went from synthesis through global and detailed placement with
``make place``, the RTL changing between some of them. Timing was read at the slow corner (SS, LVT, RVT and SLVT
libraries) on the placed database, with ideal clocks, 5% derates, the 10%
SRAM derate and the specification's 30 ps setup uncertainty. No timing
repair ran after placement. The following table gives the figures of each
run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 11 11 9 10 10 13

   * - Run
     - Change
     - Cells, synthesis
     - Cells, placed
     - Flops
     - WNS (ps)
     - TNS (ns)
     - Placed area (um2)
   * - 1
     - first RTL, every port register beside its pin
     - 61,686
     - not recorded
     - 10,102
     - -158.8
     - -20.2
     - not recorded
   * - 2
     - second RTL, every port register beside its pin
     - 58,454
     - 57,350
     - 9,636
     - -174.2
     - -43.9
     - 8,324.5
   * - 3
     - second RTL, output registers that feed logic stay in place
     - 58,454
     - 57,350
     - 9,636
     - -39.3
     - -1.8
     - 8,324.5
   * - 4
     - third RTL, as run 3
     - 59,018
     - 57,526
     - 9,652
     - -51.7
     - -0.11
     - 8,349.4
   * - 5
     - fourth RTL, chains end at the north edge behind a buffer
     - 59,066
     - 57,520
     - 9,668
     - -23.9
     - -0.19
     - 8,348.6

The cell counts and areas leave out taps, end caps and the seven SRAMs.
Global placement removes most synthesis buffers, so fewer cells are placed
than synthesized. All figures
rest on the typical-only SRAM views and are estimates.

2 Run 1
=======

The worst paths started at the first stage of the core reset tree and ran
through the backoff engines into the grant registers::

   Startpoint: u_core_reset.reset_pin_q$_DFF_P_
   Endpoint: u_backoff.mac_grant[11]$_SDFFCE_PP0P_
   -158.8   slack (VIOLATED)

Of the 449 failing endpoints, 264 started at that register. The RTL that
followed takes its accept conditions from the last stage of the reset tree,
and these paths are gone in run 2.

3 Run 2
=======

With the second RTL, the worst paths started at the grant registers
themselves::

   Startpoint: u_backoff.mac_grant[3]$_SDFFCE_PP0P_
   Endpoint: u_backoff.mac_grant[11]$_SDFFCE_PP0P_
   3   11.4  118.2  108.0  108.0 v u_backoff.mac_grant[3]$_SDFFCE_PP0P_/QN
   2    9.6  127.0   75.9  183.9 ^ _056791_/Y (INVx1_ASAP7_75t_SL)
   -174.2   slack (VIOLATED)

The placement stage had moved every port register to its pin. The
``mac_grant`` and ``mac_class`` registers also feed the draw and count logic
of the 16 engines, so the move put about 100 ps of wire at the start of
those paths, which then run through about 30 levels of logic.

4 Fix and run 3
===============

An output register is now moved beside its pin only when every net between
it and the port has no other load. The others stay where global placement
put them, and ``build/flow/place/ports.rpt`` lists them. Input registers and
port buffers are still moved. After the change the worst paths were::

   -39.4  51 endpoints  u_energy.accumulator_operand -> u_energy.g_channel[*].accumulator
   -28.6   1 endpoint   u_backoff.mac_grant -> clock gate enable
   -24.7  48 endpoints  u_backoff.mac_grant -> u_backoff.g_engine[*].count

The east outputs kept 60.7 ps of slack against their 650 ps budget, and the
east inputs 268 ps. A dedicated output copy of the grant and class
registers in the RTL would let them sit at the pin without lengthening the
internal paths.

5 Runs 4 and 5
==============

In run 4 the only failing endpoints were four FFT twiddle registers, and
their paths started at the last flop of a scan chain::

   Startpoint: u_fft16.part_a_high[10]$_DFF_P_
   5   19.9  257.7  155.1 1155.1 ^ u_fft16.part_a_high[10]$_DFF_P_/QN
   1   10.4   71.5  103.0 1258.1 ^ output4023/Y (BUFx2_ASAP7_75t_L)
   -51.7   slack (VIOLATED)   (to u_fft16.twiddle_re)

The stitcher had joined ``scan_out`` straight to the functional QN net of the
last flop, whose chain ended near the south edge, so about 100 um of wire to
the north pin loaded that net. Chains are now walked from south to north,
and a buffer beside the last flop drives the wire to ``scan_out``. In run 5
no path starts at a chain's last flop. The remaining failures are::

   -23.9   1 endpoint   u_corr64.channel_1 -> u_corr64.operand_b
   -17.9   1 endpoint   u_corr64.channel_1 -> u_corr64.operand_a
    -9.2  16 endpoints  u_nav.nav_duration_q -> u_nav.u_queue.entry_expiry

The first two select between the read data of the four lag-64 banks, which
span about 100 um of the south row. A trial ``repair_timing -setup`` on the
run 5 database, outside the flow, reached 0 ps WNS at placement without
adding SLVT cells (10.3% of cells).

6 Not run
=========

No clock tree, hold analysis, routing or fast corner was run at this stage,
and the placement stage itself repairs no timing. Shift-mode timing was read
only by the early sign-off run, which passed on the run 3, 4 and 5
databases.
