=================================
Run 6: LVT-only synthesis trial
=================================

1 Cause
=======

The plan makes LVT the default for every cell and admits SLVT only where
placed timing needs it. The flow's synthesis maps to all three flavours
(``ASAP7_USE_VT = LVT RVT SLVT``), and run 5 placed 23.4% LVT, 66.3% RVT
and 10.3% SLVT cells. Run 6 repeated run 5 (RTL of 8eb7c03, the same as
74706ef in function) with ``ASAP7_USE_VT=LVT`` on the make command line and
four threads, to see what the plan's default costs before any Vt swap.

2 Result
========

The following table compares the two placements. Both are read at SS with
ideal clocks and no timing repair.

=======  ========  ======  ======  ======  ========  =========  ==========
Run      Cells     LVT     RVT     SLVT    WNS (ps)  TNS (ns)   Area (um2)
=======  ========  ======  ======  ======  ========  =========  ==========
5        57,520    23.4%   66.3%   10.3%   -23.9     -0.19      8,348.6
6        58,747    100%    0%      0%      -78.2     -9.37      8,439.7
=======  ========  ======  ======  ======  ========  =========  ==========

The worst path of run 6 was the NAV expiry sum into the update queue::

   Startpoint: u_nav.nav_duration_q[0]$_DFF_P_
   Endpoint: u_nav.u_queue.entry_expiry[12][29]$_DFF_P_
   -78.2   slack (VIOLATED)

3 Decision
==========

The mixed mapping stays. Without SLVT the placed design misses by 78 ps and
would need a Vt swap of a large share of the cells, while the mixed mapping
meets the 50 ps allowance at placement with 10.3% SLVT against the limit of
25%, and its RVT majority lowers leakage. The plan's LVT default is
therefore not followed, and the deviation is listed as open in the README.
The NAV expiry sum now uses the project's prefix adder, which is the path
that the trial found first; its effect on placed timing is not measured
yet.

4 Not run
=========

No clock tree, hold analysis or routing was run on either placement, and
the LVT-only trial did not run timing repair.
