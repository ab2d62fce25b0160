diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -477,10 +477,11 @@
 are discarded, and from L + 3 ``mac_grant`` is 0 and ``mac_class`` is all
 ones. While the core is in reset or clearing, no core port accepts a
 transfer. An AXI request for a core action (timebase load, seed load,
-status clear) whose handshake edge H lies from L + 1 to R0 + 1 has no
-effect, and one written from R0 + 2 on acts at H + 2 (a timebase load as in
-the block specification, section 4.2). Neither reset alone raises a false
-event on a crossing between the domains (block specification, section 2.3).
+status clear) whose write takes effect at an edge H (interface
+specification, section 3.1) from L + 1 to R0 + 1 has no effect, and one
+from R0 + 2 on acts at H + 2 (a timebase load as in the block
+specification, section 4.2). Neither reset alone raises a false event on a
+crossing between the domains (block specification, section 2.3).
 After a core reset alone, software writes LFSR_SEED again, and
 TIMEBASE_LOAD where it uses one, once the core accepts transfers
 (R0 + 260).
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -7,7 +7,9 @@
 
 Every port is registered at its edge with no logic between the pin and the
 register. The timing budgets apply in ``func``. In ``shift`` every port has
-5 ns. The following table lists the ports.
+5 ns. ``scan_en`` is held at 0 in ``func``, so its budget is the 5 ns of
+``shift``, where it switches, timed to every scan enable and clock-gate test
+enable. The following table lists the ports.
 
 =====  ===================  ======  ========  ========  =====================================
 Edge   Port                 Dir     Clock     Budget    Function
@@ -29,7 +31,7 @@
 East   mac_req[31:0]        in      core_clk  650 ps    request word
 East   mac_grant[15:0]      out     core_clk  650 ps    grant per channel
 East   mac_class[31:0]      out     core_clk  650 ps    class per channel, two bits each
-North  scan_en              in      both      500 ps    scan shift enable
+North  scan_en              in      both      5 ns      scan shift enable, timed in shift
 North  scan_in[23:0]        in      both      500 ps    scan chain inputs
 North  scan_out[23:0]       out     both      500 ps    scan chain outputs
 =====  ===================  ======  ========  ========  =====================================
@@ -53,8 +55,9 @@
 ---------------
 
 An update is offered by holding ``nav_valid`` high for one cycle with its
-fields. Updates can arrive on consecutive cycles. The accepted rate is a
-burst of 16, then one per three cycles on average. The outcomes where
+fields. Updates can arrive on consecutive cycles. The queue absorbs a burst
+of 16 and then serves one update every two cycles, or every three while an
+expiry scan runs (specification, section 5.2). The outcomes where
 updates meet on one channel or resource are listed below.
 
 ============================================  ==============================================
@@ -63,7 +66,7 @@
 Burst of 16 on consecutive cycles             all 16 queued and applied in order
 Update while the queue holds 16               update lost, STATUS bit 0 set, flag still set
 Back-to-back updates of one channel, class    applied in order, the second sees the first
-Update against the expiry scan                the update has the read port, the scan waits
+Update against the expiry scan                the scan takes the edge after each update's second read
 Record written while a scan runs              flag kept to the end of the next scan
 Update with duration 0 or bit 15 set          dropped, no flag
 Update while a timebase load is requested     the load is refused (STATUS bit 1)
@@ -109,20 +112,24 @@
 unmapped addresses return 0, and writes to them or to read-only registers
 are ignored. Write strobes select the bytes written.
 
-A write completes at the first ``axi_clk`` edge H at which AWVALID, WVALID,
-AWREADY and WREADY are all high. AWREADY and WREADY rise together for one
-cycle, one cycle after both valids are seen high with no write response
-outstanding. The register loads at H, and BVALID rises at H and stays high
-until BREADY.
+A write's handshake completes at the first ``axi_clk`` edge K at which
+AWVALID, WVALID, AWREADY and WREADY are all high. The port registers sample
+both valids at K, and the write takes effect at the next edge,
+H = K + 1 (``axi_clk``): the register loads at H, and BVALID rises at H and
+stays high until BREADY. A handshake at which AWVALID or WVALID is low, as
+when the master enters reset, has no effect. No register loads, no core
+action is requested and BVALID does not rise. AWREADY and WREADY rise
+together for one cycle, one cycle after both valids are seen high with no
+write taking effect and no write response outstanding.
 
 A read address is taken at the first edge G at which ARVALID and ARREADY are
 high. ARREADY rises for one cycle, one cycle after ARVALID is seen high with
 no read response outstanding. RDATA is loaded at edge G + 1 (``axi_clk``)
 with the register's value before that edge, and RVALID rises with it and
-stays high until RREADY.
+stays high until RREADY. A read whose ARVALID is low at G returns nothing.
 
 Write and read channels are independent. A read whose address is taken at G
-returns a write completed at G or earlier.
+returns every write whose edge H is G or earlier.
 
 3.2 Registers
 -------------
@@ -132,7 +139,7 @@
 =======  ===================  ====  ===========  ==============================================
 Offset   Name                 Type  Reset        Fields
 =======  ===================  ====  ===========  ==============================================
-0x000    ID                   RO    0x4C425402   block identifier, 7:0 metal revision
+0x000    ID                   RO    0x4C425403   block identifier, 7:0 metal revision
 0x004    CHANNEL_ENABLE       RW    0x00000000   15:0 enable per channel
 0x008    STATUS               W1C   0x00000000   0 NAV queue overflow, 1 timebase load refused, 2 transfer discarded while clearing
 0x00C    PERSISTENCE          RW    0x00000002   2:0 slots needed to change class
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -117,12 +117,12 @@
 -------------------
 
 An AXI write that requests a core action (timebase load, seed load, status
-clear) inverts a toggle register in the AXI domain at the write's handshake
-edge H. The core keeps a copy of each toggle and sees an event when the two
-differ. While either domain is in reset, the core copy follows the toggle
-and no event is raised. A request written from edge L + 1 to edge R0 + 1
-has no effect, and one written from R0 + 2 on acts at H + 2 (a timebase
-load as in 4.2).
+clear) inverts a toggle register in the AXI domain at the edge H at which
+the write takes effect (interface 3.1). The core keeps a copy of each toggle
+and sees an event when the two differ. While either domain is in reset, the
+core copy follows the toggle and no event is raised. A request written from
+edge L + 1 to edge R0 + 1 has no effect, and one written from R0 + 2 on acts
+at H + 2 (a timebase load as in 4.2).
 
 The core acts on an event at edge H + 2. A level (a register value) is
 used by the core from edge H + 1. Channel enables are registered once in
@@ -132,8 +132,9 @@
 ---------
 
 There are two modes, ``func`` and ``shift``. In ``func`` the scan enable is 0.
-In ``shift`` it is 1 and both clocks run at 10 ns. Capture uses the
-functional timing.
+In ``shift`` both clocks run at 10 ns and the scan enable switches between
+shift (1) and capture (0) with its 5 ns budget. Capture uses the functional
+timing.
 
 3 Signal path
 =============
@@ -413,18 +414,28 @@
 5.2 Queue and rate
 ------------------
 
-Accepted updates that are not dropped enter a 16-entry queue. Each update
-needs two record reads and at most one write. The queue absorbs a burst of
-16 updates on consecutive edges, and after that the accepted rate is one
-update per three cycles on average. An update that arrives while the queue
-is full is lost and sets STATUS bit 0. Updates take the record read port
-ahead of the expiry scan.
+Accepted updates that are not dropped enter a 16-entry queue at edge
+E + 1. An update accepted at E while the queue holds 16 updates after edge
+E is lost, and STATUS bit 0 is set at E + 1. Each update needs two record
+reads and at most one write.
+
+The update at the head of the queue takes the record read port at the first
+edge from E + 2 on that no other read takes, and leaves the queue at that
+edge. Its second read takes the next edge. While a scan runs (5.3), the
+edge after each update's second read belongs to the scan, unless that edge
+is T + 2 of a tick, where the scan restarts. Otherwise the scan reads only
+at edges that no update needs. An update that finds the queue empty reads at E + 2 and
+E + 3, or at E + 3 and E + 4 when a scan runs and the update ahead made its
+second read at E + 1. A backlog is served one update every two edges while
+no scan runs and one every three while a scan runs, so a scan's last read
+falls at T + 194 at the latest and its flags load by T + 198, whatever the
+updates.
 
 5.3 Expiry scan and busy flag
 -----------------------------
 
-After each accepted tick the expiry scan reads all 64 records once, in the
-cycles that updates leave free, and judges each against the current value of
+After each accepted tick the expiry scan reads all 64 records once, at the
+edges that section 5.2 gives it, and judges each against the current value of
 ``now``. It clears the valid bit of every record that is valid and not
 active three edges after its read, unless an update has written that record
 from the edge of the read to the edge of the clear. A tick drops the clears
@@ -440,10 +451,9 @@
 missed. An update accepted at the edge where the flags load still sets its
 flag. The scan starts at edge T + 2 and reads record *r* of channel *c*
 at address *a* = 4 *c* + *r* in ascending order, one read at each edge from
-T + 3 on that no update needs, so it reads address *a* at edge T + 3 + *a*
-when no update needs the port. An update holds the read port from edge
-E + 2 to its second read, which is two edges long when the queue is empty,
-and its record write lands four edges after its first read. The flags load
+T + 3 on that section 5.2 gives it, so it reads address *a* at edge
+T + 3 + *a* when no update needs the port. An update's record write lands
+four edges after its first read. The flags load
 four edges after the last read, at edge T + 70 without updates, and two
 edges later for each update that takes the port from T + 3 until the last
 read. A tick that arrives before a scan has ended restarts it from record
@@ -453,23 +463,43 @@
 5.4 Model check
 ---------------
 
-The record protocol is model-checked with Rumur (``make model``) in two
-models: ``model/nav_protocol.m`` of the messages between the update unit,
-the record store and the scan, in which a message that a state does not
-expect is an error, and ``model/nav_pipeline.m`` of the update pipeline and
-scan cycle by cycle, with the stage timing above. Both check that no record
-moves to an earlier expiry, that no accepted update is lost unless the
-queue overflowed, that the busy flag is set whenever a record is active or
-an update is pending, that invalid records are never compared, and that
-nothing deadlocks. The pipeline model also checks that the active expiries
-equal those of the updates applied one at a time in acceptance order.
+The record protocol is model-checked with Rumur (``make eco2-model``) in
+three models: ``model/nav_protocol.m`` of the messages between the update
+unit, the record store and the scan, in which a message that a state does
+not expect is an error, ``model/nav_pipeline.m`` of the update pipeline and
+scan cycle by cycle, with the stage timing above, and
+``model/nav_restart.m``, the pipeline model with ticks that restart the
+scan. All three check that no record moves to an earlier expiry, that no
+accepted update is lost unless the queue overflowed, that the busy flag is
+set whenever a record is active or an update is pending, that invalid
+records are never compared, and that no state deadlocks. The two pipeline
+models also check that the active expiries equal those of the updates
+applied one at a time in acceptance order. The protocol and pipeline
+models also check that the updates and the scan can drain from every state.
 
-Both models hold one class of one channel, with every time kept as an
+The models hold one class of one channel, with every time kept as an
 offset from ``now`` modulo 8, and fold all other traffic into one kind of
-competing read. They leave out the 16-entry queue (the pipeline model holds
-one queued update), the rate of one update per three cycles, the length of
-the scan, a tick that restarts a scan, dropped updates, STATUS, reset and
-the clear sequence, and the path from the busy flag to the grant.
+competing read. They leave out the 16-entry queue (the pipeline models hold
+one queued update), the length of the scan, dropped updates, STATUS, reset
+and the clear sequence, and the path from the busy flag to the grant. The
+protocol and pipeline models take a tick only between scans.
+
+The restart model takes a tick at any edge of a scan, which then restarts
+as section 5.3 states, with the clears of the reads at T and T + 1 dropped
+and the flags left as they are. A tick is not sampled on the edge after a
+tick, because the port takes one-cycle pulses. It is also held off while a
+class update accepted before the previous tick is undecided, or while a
+valid record is already a tick behind ``now``, because the 3-bit time cannot
+keep an expiry two ticks back inside the compare range. Eight restart paths
+must each be reached, or the check fails: a class record read at T + 1 and
+one read at T dropped, an expired record read at T - 1 cleared at T + 2, a
+record written since its read at T - 1 kept, the last read of a scan
+dropped, a restart on the edge at which the flags load, edge T + 2 taken by
+a queued update, and a class update decided while a dropped read is in
+flight. The restart model does not check that the updates and the scan can
+drain, because that search runs on one thread and takes the model past the
+five minutes allowed for one. Liveness is therefore checked only without
+restarts.
 
 6 Backoff engines
 =================
