======================================
Bromyard-LBT interface specification
======================================

1 Ports
=======

Every port is registered at its edge with no logic between the pin and the
register. The timing budgets apply in ``func``. In ``shift`` every port has
5 ns. The following table lists the ports.

=====  ===================  ======  ========  ========  =====================================
Edge   Port                 Dir     Clock     Budget    Function
=====  ===================  ======  ========  ========  =====================================
North  core_clk             in                          core clock, 1.0 GHz
North  axi_clk              in                          core_clk / 2, rising edges aligned
North  core_rst_n           in      core_clk  500 ps    core domain reset, active low
North  axi_rst_n            in      axi_clk   500 ps    AXI domain reset, active low
North  tick_1us             in      core_clk  500 ps    one-cycle pulse every microsecond
West   dfe_valid            in      core_clk  450 ps    sample strobe
West   dfe_i[11:0]          in      core_clk  450 ps    in-phase sample, signed
West   dfe_q[11:0]          in      core_clk  450 ps    quadrature sample, signed
North  nav_valid            in      core_clk  500 ps    NAV update strobe
North  nav_duration[15:0]   in      core_clk  500 ps    Duration/ID field
North  nav_channel[3:0]     in      core_clk  500 ps    channel of the update
North  nav_bss              in      core_clk  500 ps    update from the own BSS
North  s_axi_*              in/out  axi_clk   900 ps    AXI4-Lite slave, 12-bit address
East   mac_req_valid        in      core_clk  650 ps    request strobe
East   mac_req[31:0]        in      core_clk  650 ps    request word
East   mac_grant[15:0]      out     core_clk  650 ps    grant per channel
East   mac_class[31:0]      out     core_clk  650 ps    class per channel, two bits each
North  scan_en              in      both      500 ps    scan shift enable
North  scan_in[23:0]        in      both      500 ps    scan chain inputs
North  scan_out[23:0]       out     both      500 ps    scan chain outputs
=====  ===================  ======  ========  ========  =====================================

The port driver is BUFx2_ASAP7_75t_L and the load 10 fF.

2 Transfers
===========

2.1 DFE samples
---------------

A sample is offered by holding ``dfe_valid`` high for one cycle with
``dfe_i`` and ``dfe_q``. Samples must be at least three cycles apart. The
block has no backpressure. Samples offered while the front end is stopped
(every channel disabled) or while the core is in reset or clearing are
ignored. Acceptance and the first samples after a start are defined in
section 3.1 of the specification.

2.2 NAV updates
---------------

An update is offered by holding ``nav_valid`` high for one cycle with its
fields. Updates can arrive on consecutive cycles. The accepted rate is a
burst of 16, then one per three cycles on average. The outcomes where
updates meet on one channel or resource are listed below.

============================================  ==============================================
Case                                          Outcome
============================================  ==============================================
Burst of 16 on consecutive cycles             all 16 queued and applied in order
Update while the queue holds 16               update lost, STATUS bit 0 set, flag still set
Back-to-back updates of one channel, class    applied in order, the second sees the first
Update against the expiry scan                the update has the read port, the scan waits
Record written while a scan runs              flag kept to the end of the next scan
Update with duration 0 or bit 15 set          dropped, no flag
Update while a timebase load is requested     the load is refused (STATUS bit 1)
============================================  ==============================================

2.3 MAC requests
----------------

A request is offered by holding ``mac_req_valid`` high for one cycle with the
request word (specification 6.1). Requests can arrive on consecutive cycles.
The following table gives the outcome where a request meets another event
on the same engine in the same edge.

============================================  ==============================================
Case                                          Outcome
============================================  ==============================================
Request and slot update on one edge           the request wins, the slot update is lost
Request and NAV grant drop on one edge        the request wins
Grant due while the NAV flag is set           defer with N = 0 held, no grant
Request and draw on one edge                  the request wins, no LFSR step is used
Start to an engine in draw on its draw edge   ignored, the draw goes ahead
Start to an engine that is not idle           ignored
Start to a disabled channel                   ignored
Several engines drawing after one strobe      served in channel order, one per cycle
Success or failure without a grant            window updated, engine idle
============================================  ==============================================

2.4 Grant and class
-------------------

``mac_grant[c]`` is high while engine *c* grants the channel.
``mac_class[2c+1:2c]`` gives the class of channel *c*: 00 idle, 01 Wi-Fi,
10 other energy, 11 unknown (disabled, in reset, or no whole slot yet).

3 AXI4-Lite slave
=================

3.1 Protocol
------------

The slave has 32-bit data and a 12-bit byte address. Only word accesses are
decoded (address bits 1:0 are ignored). Every response is OKAY. Reads of
unmapped addresses return 0, and writes to them or to read-only registers
are ignored. Write strobes select the bytes written.

A write completes at the first ``axi_clk`` edge H at which AWVALID, WVALID,
AWREADY and WREADY are all high. AWREADY and WREADY rise together for one
cycle, one cycle after both valids are seen high with no write response
outstanding. The register loads at H, and BVALID rises at H and stays high
until BREADY.

A read address is taken at the first edge G at which ARVALID and ARREADY are
high. ARREADY rises for one cycle, one cycle after ARVALID is seen high with
no read response outstanding. RDATA is loaded at edge G + 1 (``axi_clk``)
with the register's value before that edge, and RVALID rises with it and
stays high until RREADY.

Write and read channels are independent. A read whose address is taken at G
returns a write completed at G or earlier.

3.2 Registers
-------------

The following table lists the registers.

=======  ===================  ====  ===========  ==============================================
Offset   Name                 Type  Reset        Fields
=======  ===================  ====  ===========  ==============================================
0x000    ID                   RO    0x4C425401   block identifier
0x004    CHANNEL_ENABLE       RW    0x00000000   15:0 enable per channel
0x008    STATUS               W1C   0x00000000   0 NAV queue overflow, 1 timebase load refused
0x00C    PERSISTENCE          RW    0x00000002   2:0 slots needed to change class
0x010    TIMEBASE_LOAD        RW    0x00000000   value; a write requests a load
0x014    TIMEBASE_NOW         RO    0x00000000   current microsecond count
0x018    LFSR_SEED            RW    0xACE1ACE1   value; a write requests a seed load
0x01C    CORR_RATIO           RW    0x0000A0A0   7:0 lag-16 ratio, 15:8 lag-64 ratio
0x020    ACCESS_CLASS[0]      RW    0x00000132   3:0 kmin, 7:4 kmax, 11:8 defer slots
0x024    ACCESS_CLASS[1]      RW    0x00000143   as above
0x028    ACCESS_CLASS[2]      RW    0x00000364   as above
0x02C    ACCESS_CLASS[3]      RW    0x000007A4   as above
0x030    GRANT                RO    0x00000000   15:0 grant state, one edge before mac_grant
0x034    NAV_BUSY             RO    0x00000000   15:0 NAV busy flag per channel
0x038    CLASS                RO    0xFFFFFFFF   class C, one edge before mac_class
0x03C    OBSERVATION          RO    0x00000000   two bits per channel, last whole slot, loads at S + 1
0x040    ED_THRESHOLD[0..15]  RW    0x00004000   energy threshold, one word per channel
0x080    SNAP_SELECT          RW    0x00000000   3:0 channel snapped at each strobe
0x084    SNAP_ENERGY          RO    0x00000000   energy E of the snapped channel
0x088    SNAP_MAG16           RO    0x00000000   lag-16 magnitude M at the strobe
0x08C    SNAP_POWER16         RO    0x00000000   lag-16 power sum W at the strobe
0x090    SNAP_MAG64           RO    0x00000000   lag-64 magnitude M at the strobe
0x094    SNAP_POWER64         RO    0x00000000   lag-64 power sum W at the strobe
=======  ===================  ====  ===========  ==============================================

Bits not listed read as 0, and writes to them are ignored.

The snapshot registers load at edge S + 1 of every strobe with the values
after edge S of the channel that SNAP_SELECT names, whether or not that
channel is enabled. The status registers in the core domain (TIMEBASE_NOW,
GRANT, NAV_BUSY, CLASS, OBSERVATION, the snapshots and STATUS) are read as
levels.

STATUS bits are set in the core domain, so their reset value applies after
a core reset and an AXI reset alone leaves them. Writing a 1 with byte strobe
0 set clears a bit through an event (specification 2.3) at core edge H + 2.
A bit that is set on the same edge stays set.

3.3 Resets and the first access
-------------------------------

A reset of the AXI domain alone returns every register to its reset value,
which disables every channel, and drops any transfer in progress. A reset of
the core domain alone leaves the registers as written. In the first cycle
in which the ready outputs can be high after ``axi_rst_n`` (specification
2.2), a write or read completes normally.
