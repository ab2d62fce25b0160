=====================================
RTL changes for placed timing at SS
=====================================

1 Cause
=======

Runs 1 to 3 of the table showed three groups of long paths in the RTL, all
read at SS with ideal clocks on the placed database:

- The accept condition of a MAC request used the core reset pin register
  at the north edge, and the request fed all 16 engines along the east
  edge in the same cycle (run 1, -158.8 ps)::

     Startpoint: u_core_reset.reset_pin_q$_DFF_P_
     Endpoint: u_backoff.mac_grant[11]$_SDFFCE_PP0P_
     -158.8   slack (VIOLATED)

- The draw arbitration searched for the lowest waiting engine inside the
  engines' next-state logic, about 30 levels from engine state to engine
  state (run 2, -174.2 ps).
- The shared 40-bit energy accumulator adder fed 16 accumulators (run 3,
  -39.4 ps), and the NAV expiry sum (now plus duration) fed the 16 queue
  entries (run 5, -9.2 ps; -78 ps in the LVT-only trial of run 6).

The ``mac_grant`` and ``mac_class`` registers were also engine state and a
source of the AXI status mux, so placing them at their pins lengthened the
engines' paths (run 2 against run 3, ``runs/flow-placement.rst``).

2 Fixes
=======

The following changes were made, each with the specification, the model
and the cases following it, and the bench passing all 12 runs afterwards.

==========  =========================================================  ===========================
Commit      Change                                                     Effect at the ports
==========  =========================================================  ===========================
30a01ae     the accepted MAC request is registered beside the engines  requests act at R + 2
8f3c8e2     the lowest waiting engine is chosen one cycle ahead        first draw at S + 4
8f3c8e2     Kogge-Stone adder for the energy accumulators              none
74706ef     ``mac_grant`` is a port register with no other load        grant drop 3 cycles after
                                                                       a NAV update
16ec400     Kogge-Stone adder for the NAV expiry sum                   none
==========  =========================================================  ===========================

The adder follows the Kogge-Stone parallel-prefix graph of "Fast Addition
II" (Koren, Digital Computer Arithmetic, part 5b), and was compared with
a + b on 200,000 random and carry-chain operands before use.

3 Result
========

The following table gives the placed setup figures before and after.

=====  =======  ========  ========  =============================================
Run    RTL      WNS (ps)  TNS (ns)  Worst path
=====  =======  ========  ========  =============================================
1      0459578  -158.8    -20.2     reset pin register to engine state
3      30a01ae  -39.3     -1.8      energy accumulator sum
5      74706ef  -23.9     -0.19     lag-64 bank select into the multiplier operands
7      16ec400  -11.0     -0.12     energy accumulator sum
=====  =======  ========  ========  =============================================

Run 7 is within the 50 ps allowed before the clock tree. The remaining
paths are left to timing repair after the tree.
