--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -89,6 +89,18 @@
 onwards are discarded, and from edge L + 3 all core state is in reset,
 ``mac_grant`` is 0 and ``mac_class`` is all ones.
 
+A request (``mac_req_valid``) or NAV update (``nav_valid``) offered after a
+core reset but before the core accepts transfers sets STATUS bit 2
+(interface 3.2), whatever the channel enables and the request or update
+fields. After a reset held low for at least three sampling edges, a
+transfer sampled at edge *E* sets the bit at edge *E* + 1 for
+R0 + 2 <= *E* <= R0 + 258. A transfer sampled at R0 or R0 + 1 is
+discarded without setting it, because the status register is itself in
+reset at edges R0 + 1 and R0 + 2. The first accepting edge R0 + 259 and the
+edges L, L + 1 and L + 2 of a core reset never set it. Only a core reset
+clears the bit apart from a STATUS write (section 2.3), and a set and a
+clear on one edge leave it set.
+
 Let A0 be the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled
 high. The AXI ready outputs are low until the logic leaves reset at
 ``axi_clk`` edge A0 + 3, and the first handshake can complete at A0 + 4.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -132,9 +132,9 @@
 =======  ===================  ====  ===========  ==============================================
 Offset   Name                 Type  Reset        Fields
 =======  ===================  ====  ===========  ==============================================
-0x000    ID                   RO    0x4C425401   block identifier
+0x000    ID                   RO    0x4C425402   block identifier, 7:0 metal revision
 0x004    CHANNEL_ENABLE       RW    0x00000000   15:0 enable per channel
-0x008    STATUS               W1C   0x00000000   0 NAV queue overflow, 1 timebase load refused
+0x008    STATUS               W1C   0x00000000   0 NAV queue overflow, 1 timebase load refused, 2 transfer discarded while clearing
 0x00C    PERSISTENCE          RW    0x00000002   2:0 slots needed to change class
 0x010    TIMEBASE_LOAD        RW    0x00000000   value; a write requests a load
 0x014    TIMEBASE_NOW         RO    0x00000000   current microsecond count
@@ -166,10 +166,17 @@
 levels.
 
 STATUS bits are set in the core domain, so their reset value applies after
-a core reset and an AXI reset alone leaves them. Writing a 1 with byte strobe
-0 set clears a bit through an event (specification 2.3) at core edge H + 2.
+a core reset and an AXI reset alone leaves them. A write with byte strobe 0
+set and any of data bits 2:0 at 1 clears each bit written as 1 through one
+event (specification 2.3) at core edge H + 2, and leaves the others. A write
+of 0x4 therefore clears bit 2 alone and a write of 0x5 clears bits 0 and 2.
 A bit that is set on the same edge stays set.
 
+Bit 2 records a MAC request or NAV update that was offered after a core
+reset while the core did not yet accept transfers, which the block
+otherwise drops without a trace. The edges at which an offered transfer
+sets it are given in section 2.2 of the specification.
+
 3.3 Resets and the first access
 -------------------------------
 
