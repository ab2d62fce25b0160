diff --git a/model/cases.py b/model/cases.py
index ba5e1fb..8e97adb 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -133,6 +133,7 @@ class Builder:
         self.agents = []
         self.checks = []
         self.ready = None
+        self.exact_reads = set()
 
     # resets
     def bring_up(self, core_length=16, axi_length=16):
@@ -169,7 +170,9 @@ class Builder:
     def write_at_handshake(self, handshake, address, data, strobe=0xF):
         return self.write(address, data, strobe, at=handshake - lbt.WRITE_HANDSHAKE, exact=True)
 
-    def read(self, address, at):
+    def read(self, address, at, exact=False):
+        if exact:
+            self.exact_reads.add((at, address))
         self.stim.axi_read(at, address)
 
     def read_status(self, at):
@@ -378,6 +381,9 @@ def place_reads(builder, models):
             mask &= ~varying
             masked_bits += bin(varying & lbt.read_mask(address)).count("1")
         assert chosen + 2 * READ_SPACING <= stim.end, "read beyond the end of %s" % builder.name
+        if (desired, address) in builder.exact_reads and chosen != desired:
+            raise CaseError("%s: read of 0x%03x placed at %d moved to %d"
+                            % (builder.name, address, desired, chosen))
         point = chosen + lbt.READ_HANDSHAKE + lbt.READ_VALUE
         expected = model.read_value(address, point)
         stim.add(chosen, lbt.KIND_AXI_READ, (address << 64) | (mask << 32) | (expected & mask))
@@ -1580,9 +1586,194 @@ def case_registers():
     return builder
 
 
+# ============================================================================
+# STATUS bit 2, transfers discarded while the core clears
+# ============================================================================
+
+def discard_edges_check(builder, edges):
+    """Each entry names an edge and STATUS bit 2 before and after it."""
+    def check(model):
+        status = model.histories["status"]
+        for edge, before, after in edges:
+            seen = (status.at(edge - 1) >> 2 & 1, status.at(edge) >> 2 & 1)
+            if seen != (before, after):
+                raise CaseError("%s: STATUS bit 2 at edge %d is %d then %d, planned %d then %d"
+                                % (builder.name, edge, seen[0], seen[1], before, after))
+        return "STATUS bit 2 at edges %s" % ", ".join(
+            "%d (%d to %d)" % (edge, before, after) for edge, before, after in edges)
+    return check
+
+
+def even(cycle):
+    return cycle + cycle % 2
+
+
+def offer(builder, cycle, kinds, channel=5):
+    # Fields that a ready core would drop (bit 15 set) or ignore (a start to
+    # a disabled channel), since the bit must set whatever they hold.
+    if "nav" in kinds:
+        builder.nav(cycle, channel, 0x8000 | cycle & 0xFF, channel & 1, exact=True)
+    if "mac" in kinds:
+        assert builder.mac(cycle, 1 << channel, OP_START) == cycle
+
+
+def read_then_clear(builder, at, value=0x4):
+    # STATUS read as set, written back, read as clear
+    builder.read(ADDR_STATUS, at, exact=True)
+    builder.write(ADDR_STATUS, value, at=at + 20, exact=True)
+    builder.read(ADDR_STATUS, at + 40, exact=True)
+    return at + 60
+
+
+def case_discard_set():
+    builder = Builder("discard_set", "transfers offered while the core clears, at the window edges",
+                      seed=1313, tick_period=400)
+    length = 16
+    edges = []
+    ready = builder.bring_up(core_length=length)
+    release = length
+    builder.read(ADDR_ID, 40, exact=True)
+
+    # A request alone in mid-clear, read while clearing and after it. Every
+    # channel stays disabled throughout.
+    offer(builder, release + 120, ("mac",), channel=3)
+    edges.append((release + 121, 0, 1))
+    builder.read(ADDR_STATUS, even(release + 200), exact=True)
+    at = read_then_clear(builder, even(ready + 21))
+
+    # an update alone in mid-clear
+    cycle = at + 100
+    release = cycle + length
+    ready = builder.core_reset(cycle, length)
+    offer(builder, release + 120, ("nav",), channel=9)
+    edges.append((release + 121, 0, 1))
+    builder.read(ADDR_STATUS, even(release + 200), exact=True)
+    at = read_then_clear(builder, even(ready + 21))
+
+    # first setting edge R0 + 2 and last setting edge R0 + 258, each path
+    for kinds, offset in ((("mac",), 2), (("nav",), 2), (("nav",), 258), (("mac",), 258)):
+        cycle = at + 100
+        release = cycle + length
+        ready = builder.core_reset(cycle, length)
+        offer(builder, release + offset, kinds, channel=offset % 16)
+        edges.append((release + offset + 1, 0, 1))
+        at = read_then_clear(builder, even(ready + 21))
+
+    # Both paths on the first accepting edge R0 + 259. The update is a real
+    # one, so NAV_BUSY shows that the edge was accepted.
+    cycle = at + 100
+    release = cycle + length
+    ready = builder.core_reset(cycle, length)
+    assert ready == release + lbt.READY_AFTER_R0
+    builder.nav(ready, 6, 5, 1, exact=True)
+    offer(builder, ready, ("mac",), channel=6)
+    edges.append((ready + 1, 0, 0))
+    builder.read(ADDR_STATUS, even(ready + 41), exact=True)
+    builder.read(ADDR_NAV_BUSY, even(ready + 61), exact=True)
+
+    # An ordinary core reset with L odd, so that a read samples STATUS after
+    # edge L + 2. A set from L or L + 1 would show there before the reset
+    # clears it at L + 3. The transfers at R0 and R0 + 1 fall on edges where
+    # the status register is still in reset.
+    low = ready + 201
+    low += 1 - low % 2
+    builder.read(ADDR_STATUS, low + 2 - lbt.READ_HANDSHAKE - lbt.READ_VALUE, exact=True)
+    offer(builder, low, ("nav",), channel=1)
+    offer(builder, low + 1, ("mac",), channel=2)
+    offer(builder, low + 2, ("nav", "mac"), channel=4)
+    release = low + length
+    ready = builder.core_reset(low, length)
+    offer(builder, release, ("nav", "mac"), channel=7)
+    offer(builder, release + 1, ("nav", "mac"), channel=8)
+    edges += [(low + 1, 0, 0), (low + 2, 0, 0), (release + 3, 0, 0)]
+    builder.read(ADDR_STATUS, even(ready + 21), exact=True)
+    builder.read(ADDR_ID, even(ready + 41), exact=True)
+    builder.checks.append(discard_edges_check(builder, edges))
+    end = 4000
+    assert ready + 200 <= end
+    builder.finish(end)
+    return builder
+
+
+def status_flags(builder, ready, channel):
+    # bit 0 from an update flood into one class, bit 1 from a refused load
+    flood = even(ready + 21)
+    for index in range(40):
+        builder.nav(flood + index, channel, 1 + index % 30, 1, exact=True)
+    builder.write(ADDR_TIMEBASE_LOAD, 0x1000, at=flood + 100, exact=True)
+    return flood + 140
+
+
+def case_discard_w1c():
+    builder = Builder("discard_w1c", "STATUS bit 2 cleared by writes and resets, set against clear",
+                      seed=1414, tick_period=400)
+    length = 16
+    edges = []
+    ready = builder.bring_up(core_length=length)
+    release = length
+    builder.read(ADDR_ID, 40, exact=True)
+
+    # Bits 0, 1 and 2 set, then 0x4 written with byte strobe 0 off and on.
+    # Bits 0 and 1 stay until 0x3 is written.
+    offer(builder, release + 100, ("mac",), channel=0)
+    edges.append((release + 101, 0, 1))
+    at = status_flags(builder, ready, 3)
+    builder.read(ADDR_STATUS, at, exact=True)
+    builder.write(ADDR_STATUS, 0x4, strobe=0x2, at=at + 20, exact=True)
+    at = read_then_clear(builder, at + 40)
+    builder.write(ADDR_STATUS, 0x3, at=at, exact=True)
+    builder.read(ADDR_STATUS, at + 20, exact=True)
+
+    # bits 0, 1 and 2 set again, then 0x5 written
+    cycle = at + 100
+    release = cycle + length
+    ready = builder.core_reset(cycle, length)
+    offer(builder, release + 100, ("nav",), channel=12)
+    edges.append((release + 101, 0, 1))
+    at = status_flags(builder, ready, 10)
+    at = read_then_clear(builder, at, value=0x5)
+    builder.write(ADDR_STATUS, 0x2, at=at, exact=True)
+    builder.read(ADDR_STATUS, at + 20, exact=True)
+
+    # Clears that act during the clear sequence, on the set edge E + 1, on E
+    # with the bit already set, and on E + 2. Each plan gives the offered
+    # edge E after R0 and the clear edge H + 2 after E.
+    cycle = at + 100
+    release = cycle + length
+    ready = builder.core_reset(cycle, length)
+    plans = ((61, 1, ("nav",)), (122, 0, ("mac",)), (182, 2, ("nav", "mac")))
+    for index, (offset, delay, kinds) in enumerate(plans):
+        offered = release + offset
+        offer(builder, offered, kinds, channel=index + 13)
+        builder.write_at_handshake(offered + delay - lbt.EVENT_DELAY, ADDR_STATUS, 0x4)
+        builder.read(ADDR_STATUS, even(offered + 21), exact=True)
+    first, second, third = (release + offset for offset, _delay, _kinds in plans)
+    edges += [(first + 1, 0, 1), (second, 1, 0), (second + 1, 0, 1), (third + 1, 1, 1),
+              (third + 2, 1, 0)]
+
+    # set again late in the sequence for the resets that follow
+    offer(builder, release + 240, ("mac",), channel=1)
+    edges.append((release + 241, 0, 1))
+    builder.read(ADDR_STATUS, even(ready + 21), exact=True)
+
+    # an AXI reset alone keeps the bit, a core reset clears it
+    first_access = builder.axi_reset(even(ready + 100), 20)
+    builder.read(ADDR_STATUS, first_access, exact=True)
+    builder.read(ADDR_ID, first_access + 20, exact=True)
+    cycle = first_access + 100
+    ready = builder.core_reset(cycle, length)
+    builder.read(ADDR_STATUS, cycle + 40, exact=True)
+    builder.read(ADDR_STATUS, even(ready + 21), exact=True)
+    builder.checks.append(discard_edges_check(builder, edges))
+    end = 2500
+    assert ready + 200 <= end
+    builder.finish(end)
+    return builder
+
+
 CASES = [case_workload, case_idle, case_quarter, case_nav_burst, case_nav_order, case_nav_tick,
          case_expiry_wrap, case_enables, case_draws, case_core_reset, case_axi_reset,
-         case_registers]
+         case_registers, case_discard_set, case_discard_w1c]
 
 
 # ============================================================================
diff --git a/model/lbt_model.py b/model/lbt_model.py
index fb155c8..b923726 100644
--- a/model/lbt_model.py
+++ b/model/lbt_model.py
@@ -19,6 +19,7 @@ from coefficients import output_bound as filter_output_bound
 RESET_STAGES = 3            # pin sampled at L or R0, logic follows at +3
 CLEAR_WORDS = 256           # SRAM words cleared after a core reset
 READY_AFTER_R0 = RESET_STAGES + CLEAR_WORDS     # first accepted edge R0 + 259
+DISCARD_FIRST = 2           # a transfer discarded from R0 + 2 sets STATUS bit 2 at E + 1
 AXI_RESET_STAGES = 3        # in axi_clk edges
 AXI_EDGE = 2                # core edges per axi_clk edge
 WRITE_HANDSHAKE = 4         # first sample of AWVALID and WVALID to H
@@ -104,7 +105,7 @@ ADDR_SNAP_POWER16 = 0x08C
 ADDR_SNAP_MAG64 = 0x090
 ADDR_SNAP_POWER64 = 0x094
 
-BLOCK_ID = 0x4C425401
+BLOCK_ID = 0x4C425402
 
 # writable registers: offset -> (reset value, field mask)
 WRITABLE = {
@@ -124,7 +125,7 @@ for _channel in range(CHANNELS):
 
 # read-only registers kept in the core domain: offset -> (history name, field mask)
 CORE_STATUS = {
-    ADDR_STATUS: ("status", 0x00000003),
+    ADDR_STATUS: ("status", 0x00000007),
     ADDR_TIMEBASE_NOW: ("now", 0xFFFFFFFF),
     ADDR_GRANT: ("grant", 0x0000FFFF),
     ADDR_NAV_BUSY: ("nav_busy", 0x0000FFFF),
@@ -149,7 +150,7 @@ BASELINE = {
     "start_blocks": False,          # ignored start still blocks the slot update
     "draw_preempt": "stall",        # request on a draw edge stalls the draws
     "observation_partial": "keep",  # OBSERVATION after a slot that is not whole
-    "status_axi_reset": "keep",     # STATUS across an AXI reset alone
+    "status_axi_reset": "keep",     # STATUS bits 1:0 across an AXI reset alone
 }
 
 ALTERNATIVES = [
@@ -489,11 +490,15 @@ class Model:
         self.core_low = core_low
         self.core_in_reset = bytearray(size)
         self.ready = bytearray(size)
+        self.discarding = bytearray(size)
         high_run = 0
         for edge in range(size):
             self.core_in_reset[edge] = 1 if edge < RESET_STAGES else core_low[edge - RESET_STAGES]
             high_run = 0 if core_low[edge] else high_run + 1
             self.ready[edge] = 1 if high_run > READY_AFTER_R0 and edge >= high_run else 0
+            # high_run is E - R0 + 1 for an edge E after the release R0
+            after_release = edge >= high_run > DISCARD_FIRST
+            self.discarding[edge] = 1 if after_release and not self.ready[edge] else 0
         # AXI domain logic is reset at even core edge e when axi_rst_n was
         # sampled low three axi_clk edges earlier
         self.axi_low = axi_low
@@ -506,6 +511,11 @@ class Model:
         """True if the core is out of reset and clear from first to last."""
         return all(self.ready[edge] for edge in range(max(first, 0), last + 1))
 
+    def core_window_running(self, first, last):
+        """True if the core is out of reset from first to last, clearing or not."""
+        edges = range(max(first, 0), last + 1)
+        return not any(self.core_low[edge] or self.core_in_reset[edge] for edge in edges)
+
     # ------------------------------------------------------------------
     # State
     # ------------------------------------------------------------------
@@ -601,6 +611,8 @@ class Model:
                 self.core_reset_edge(edge)
             else:
                 self.core_edge(edge, events)
+            if self.discarding[edge]:
+                self.discard_edge(events)
             self.axi_edge(edge, events)
             self.record(edge)
             if self.agent is not None:
@@ -613,6 +625,14 @@ class Model:
         self.fe_history.append(0)
         self.stats["reset_edges"] += 1
 
+    def discard_edge(self, events):
+        # Any offered request or update counts, whatever its fields and the
+        # channel enables. The set lands on the next edge with the other sets.
+        for _order, kind, _payload in events:
+            if kind in (KIND_NAV, KIND_MAC):
+                self.status_set_next |= 4
+                return
+
     # ------------------------------------------------------------------
     # AXI domain
     # ------------------------------------------------------------------
@@ -630,8 +650,9 @@ class Model:
             return
         if self.axi_in_reset[edge]:
             self.reset_axi_registers()
+            # bit 2 is defined to survive, so only bits 1:0 are open here
             if self.choices["status_axi_reset"] == "clear":
-                self.status = 0
+                self.status &= 4
             return
         for action in self.actions.pop(edge, ()):
             if action[0] == "write":
@@ -665,11 +686,16 @@ class Model:
             assert strobe == 0xF, "partial write to LFSR_SEED"
             event = ("seed", self.registers[word])
         elif word == ADDR_STATUS:
-            event = ("clear", data & 3 if strobe & 1 else 0)
+            event = ("clear", data & 7 if strobe & 1 else 0)
         if event is not None:
             act = handshake + EVENT_DELAY
-            assert self.core_window_clear(handshake - 4, act + 4), \
-                "core event at %d inside a core reset or clear" % handshake
+            # a status clear acts as usual during the clear sequence
+            if event[0] == "clear":
+                assert self.core_window_running(handshake - 4, act + 4), \
+                    "status clear at %d inside a core reset" % handshake
+            else:
+                assert self.core_window_clear(handshake - 4, act + 4), \
+                    "core event at %d inside a core reset or clear" % handshake
             assert not any(self.axi_low[handshake - 8:act + 1]), "core event beside an AXI reset"
             self.scheduled_event(act, event)
 
