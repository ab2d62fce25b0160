diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -134,6 +134,7 @@
         self.checks = []
         self.ready = None
         self.exact_reads = set()
+        self.early_reads = set()
 
     # resets
     def bring_up(self, core_length=16, axi_length=16):
@@ -147,32 +148,40 @@
         self.stim.core_reset(cycle, length)
         return cycle + length + lbt.READY_AFTER_R0
 
-    def axi_reset(self, cycle, length):
-        self.stim.axi_reset(cycle, length)
+    def axi_reset(self, cycle, length, master=False):
+        self.stim.axi_reset(cycle, length, master)
         return cycle + length + 4
 
     # AXI
-    def write(self, address, data, strobe=0xF, at=None, exact=False):
+    def write(self, address, data, strobe=0xF, at=None, exact=False, early=False):
+        # An early write takes the place of one that starts EARLY_DELAY later
+        delay = lbt.EARLY_DELAY if early else 0
         if at is None:
             at = self.write_cycles[-1] + WRITE_SPACING if self.write_cycles else 0
         cycle = max(at, self.first_write)
         cycle += cycle % 2
         while True:
-            index = bisect.bisect_left(self.write_cycles, cycle - WRITE_SPACING + 1)
-            if index >= len(self.write_cycles) or self.write_cycles[index] >= cycle + WRITE_SPACING:
+            index = bisect.bisect_left(self.write_cycles, cycle + delay - WRITE_SPACING + 1)
+            if (index >= len(self.write_cycles)
+                    or self.write_cycles[index] >= cycle + delay + WRITE_SPACING):
                 break
             cycle += 2
         assert not exact or cycle == at, (self.name, at, cycle)
-        bisect.insort(self.write_cycles, cycle)
-        self.stim.axi_write(cycle, address, data, strobe)
-        return cycle + lbt.WRITE_HANDSHAKE
-
-    def write_at_handshake(self, handshake, address, data, strobe=0xF):
-        return self.write(address, data, strobe, at=handshake - lbt.WRITE_HANDSHAKE, exact=True)
-
-    def read(self, address, at, exact=False):
-        if exact:
+        assert not early or exact and cycle - 2 * lbt.EARLY_DELAY in self.write_cycles, \
+            (self.name, cycle)
+        bisect.insort(self.write_cycles, cycle + delay)
+        self.stim.axi_write(cycle, address, data, strobe, early)
+        return cycle + delay + lbt.WRITE_EFFECT
+
+    def write_acting_at(self, effect, address, data, strobe=0xF):
+        return self.write(address, data, strobe, at=effect - lbt.WRITE_EFFECT, exact=True)
+
+    def read(self, address, at, exact=False, early=False):
+        # an early read follows an exact read eight edges before it
+        if exact or early:
             self.exact_reads.add((at, address))
+        if early:
+            self.early_reads.add(at)
         self.stim.axi_read(at, address)
 
     def read_status(self, at):
@@ -354,7 +363,14 @@
     masked_bits = 0
     free = 0
     for desired, address in sorted(stim.reads, key=lambda read: read[0]):
+        delay = 0
         start = max(desired, free)
+        if desired in builder.early_reads:
+            delay = lbt.EARLY_DELAY
+            start = desired
+            if not placed or placed[-1][0] != desired - 2 * lbt.EARLY_DELAY:
+                raise CaseError("%s: early read at %d has no read eight edges before it"
+                                % (builder.name, desired))
         start += start % 2
         chosen = None
         for cycle in range(start, start + READ_SEARCH, 2):
@@ -362,7 +378,7 @@
                 break
             if not axi_clear(model, cycle):
                 continue
-            point = cycle + lbt.READ_HANDSHAKE + lbt.READ_VALUE
+            point = cycle + delay + lbt.READ_HANDSHAKE + lbt.READ_VALUE
             values = {each.read_value(address, point) for each in models}
             if len(values) == 1 and all(each.read_stable(address, point - READ_WINDOW,
                                                       point + READ_WINDOW) for each in models):
@@ -373,7 +389,7 @@
             chosen = start
             while not axi_clear(model, chosen):
                 chosen += 2
-            point = chosen + lbt.READ_HANDSHAKE + lbt.READ_VALUE
+            point = chosen + delay + lbt.READ_HANDSHAKE + lbt.READ_VALUE
             varying = 0
             for each in models:
                 for edge in range(point - READ_WINDOW, point + READ_WINDOW + 1):
@@ -384,11 +400,12 @@
         if (desired, address) in builder.exact_reads and chosen != desired:
             raise CaseError("%s: read of 0x%03x placed at %d moved to %d"
                             % (builder.name, address, desired, chosen))
-        point = chosen + lbt.READ_HANDSHAKE + lbt.READ_VALUE
+        point = chosen + delay + lbt.READ_HANDSHAKE + lbt.READ_VALUE
         expected = model.read_value(address, point)
-        stim.add(chosen, lbt.KIND_AXI_READ, (address << 64) | (mask << 32) | (expected & mask))
+        stim.add(chosen, lbt.KIND_AXI_READ, (delay and 1 << lbt.EARLY_FLAG) | (address << 64)
+                 | (mask << 32) | (expected & mask))
         placed.append((chosen, address, expected, mask))
-        free = chosen + READ_SPACING
+        free = chosen + delay + READ_SPACING
     return placed, masked_bits
 
 
@@ -747,9 +764,10 @@
         if scan is not None and scan["reads"] > len(self.reads[scan["start"]]):
             self.reads[scan["start"]].append(edge)
         self.scan = scan
+        # kept by reference, since the issue edge is known only when the
+        # update leaves the queue
         if model.nav_updates and model.nav_updates[-1][1] == edge:
-            channel, _accepted, issue, write = model.nav_updates[-1]
-            self.updates[edge] = (channel, issue, write)
+            self.updates[edge] = model.nav_updates[-1]
 
     @staticmethod
     def scan_key(tick):
@@ -764,7 +782,8 @@
     def update(self, accepted):
         if accepted not in self.updates:
             raise CaseError("%s: no NAV update queued at edge %d" % (self.builder.name, accepted))
-        return self.updates[accepted]
+        channel, _accepted, issue, write = self.updates[accepted]
+        return channel, issue, write
 
     def require(self, condition, text):
         if not condition:
@@ -812,9 +831,9 @@
     return check
 
 
-def refused_load_check(timing, handshake, update_edge):
+def refused_load_check(timing, effect, update_edge):
     def check(model):
-        load = handshake + lbt.EVENT_DELAY
+        load = effect + lbt.EVENT_DELAY
         now = model.histories["now"]
         status = model.histories["status"]
         text = ("timebase load at %d, update sampled at %d; STATUS bit 1 set at %d, "
@@ -871,19 +890,19 @@
 
     # A timebase load that acts on the edge after an update is sampled, with
     # every record invalid. The update in its port register refuses the load.
-    load_handshake = 7004
-    builder.write_at_handshake(load_handshake, ADDR_TIMEBASE_LOAD, 0x00ABCDEF)
-    update_edge = load_handshake + lbt.EVENT_DELAY - 1
+    load_effect = 7004
+    builder.write_acting_at(load_effect, ADDR_TIMEBASE_LOAD, 0x00ABCDEF)
+    update_edge = load_effect + lbt.EVENT_DELAY - 1
     builder.nav(update_edge, 11, 2, 0, exact=True)
-    builder.checks.append(refused_load_check(timing, load_handshake, update_edge))
-    builder.read(ADDR_STATUS, load_handshake + 100)
-    builder.read(ADDR_TIMEBASE_NOW, load_handshake + 100)
-    builder.write(ADDR_STATUS, 0x2, at=load_handshake + 300)
-    builder.read(ADDR_STATUS, load_handshake + 400)
+    builder.checks.append(refused_load_check(timing, load_effect, update_edge))
+    builder.read(ADDR_STATUS, load_effect + 100)
+    builder.read(ADDR_TIMEBASE_NOW, load_effect + 100)
+    builder.write(ADDR_STATUS, 0x2, at=load_effect + 300)
+    builder.read(ADDR_STATUS, load_effect + 400)
 
     # back to now = 990 once every record has gone
     builder.write(ADDR_TIMEBASE_LOAD, 990, at=9000)
-    load_edge = 9000 + lbt.WRITE_HANDSHAKE + lbt.EVENT_DELAY
+    load_edge = 9000 + lbt.WRITE_EFFECT + lbt.EVENT_DELAY
     now_1000 = [tick for tick in builder.ticks if tick > load_edge][9] + 1
     base = now_1000 + 100
     # records at 1010 and 1020, then 1030 and 1025 on consecutive edges
@@ -1129,12 +1148,12 @@
     """CHANNEL_ENABLE as the core sees it at an edge, from the planned writes."""
     value = 0
     for cycle, address, data, strobe in sorted(builder.stim.writes):
-        handshake = cycle + lbt.WRITE_HANDSHAKE
-        if address & 0xFFC == ADDR_CHANNEL_ENABLE and handshake + lbt.LEVEL_DELAY <= edge:
+        effect = cycle + lbt.WRITE_EFFECT
+        if address & 0xFFC == ADDR_CHANNEL_ENABLE and effect + lbt.LEVEL_DELAY <= edge:
             for lane in range(2):
                 if strobe >> lane & 1:
                     value = value & ~(0xFF << 8 * lane) | data & 0xFF << 8 * lane
-    for reset_cycle, length in builder.stim.axi_resets:
+    for reset_cycle, length, _master in builder.stim.axi_resets:
         if reset_cycle > 0 and reset_cycle <= edge <= reset_cycle + length + 12:
             value = 0
     return value
@@ -1211,10 +1230,10 @@
     for step in range(3):
         base = strobes[10 + step]
         off = base + 600
-        while (off + lbt.WRITE_HANDSHAKE - sample_phase) % SAMPLE_SPACING != step or off % 2:
+        while (off + lbt.WRITE_EFFECT - sample_phase) % SAMPLE_SPACING != step or off % 2:
             off += 1
         on = off + 700
-        while (on + lbt.WRITE_HANDSHAKE - sample_phase) % SAMPLE_SPACING != (step + 1) % 3 or on % 2:
+        while (on + lbt.WRITE_EFFECT - sample_phase) % SAMPLE_SPACING != (step + 1) % 3 or on % 2:
             on += 1
         builder.write(ADDR_CHANNEL_ENABLE, 0x0000, at=off, exact=True)
         builder.write(ADDR_CHANNEL_ENABLE, 0x0020, at=on, exact=True)
@@ -1312,7 +1331,7 @@
     for round_number, (seed, strobe) in enumerate(((0x1234ABCD, strobes[7]), (0, strobes[11]))):
         builder.mac(strobe - 1600, engines, OP_SUCCESS if round_number == 0 else OP_FAILURE)
         builder.mac(strobe - 1500, engines, OP_START, 0)
-        builder.write_at_handshake(strobe + 3, ADDR_LFSR_SEED, seed)
+        builder.write_acting_at(strobe + 3, ADDR_LFSR_SEED, seed)
         builder.read(ADDR_GRANT, strobe + 60)
     # the last engine of a draw sequence cancelled on its draw edge
     builder.mac(strobes[9] - 1600, engines, OP_FAILURE)
@@ -1745,7 +1764,7 @@
     for index, (offset, delay, kinds) in enumerate(plans):
         offered = release + offset
         offer(builder, offered, kinds, channel=index + 13)
-        builder.write_at_handshake(offered + delay - lbt.EVENT_DELAY, ADDR_STATUS, 0x4)
+        builder.write_acting_at(offered + delay - lbt.EVENT_DELAY, ADDR_STATUS, 0x4)
         builder.read(ADDR_STATUS, even(offered + 21), exact=True)
     first, second, third = (release + offset for offset, _delay, _kinds in plans)
     edges += [(first + 1, 0, 1), (second, 1, 0), (second + 1, 0, 1), (third + 1, 1, 1),
@@ -1771,9 +1790,261 @@
     return builder
 
 
+# ============================================================================
+# Transfers dropped by a master reset at the handshake
+# ============================================================================
+
+class LfsrProbe:
+    """Keeps the LFSR state of the last edge before the first draw."""
+
+    def __init__(self):
+        self.state = None
+
+    def __call__(self, model, _edge):
+        if model.stats["draws"] == 0:
+            self.state = model.lfsr
+
+
+def draw_counts(state, count, window):
+    counts = []
+    for _draw in range(count):
+        for _step in range(lbt.LFSR_DRAW_STEPS):
+            state = lbt.lfsr_step(state)
+        counts.append(state & (1 << window) - 1)
+    return counts
+
+
+def abandon_check(builder, probe, handshakes, seed, draws):
+    def check(model):
+        if model.stats["axi_abandoned"] != 2 * len(handshakes):
+            raise CaseError("%s: %d transfers dropped, planned %d"
+                            % (builder.name, model.stats["axi_abandoned"], 2 * len(handshakes)))
+        if model.stats["draws"] != draws:
+            raise CaseError("%s: %d draws, planned %d" % (builder.name, model.stats["draws"], draws))
+
+        # Engines of class 0 start with a window of 2. A seed taken from the
+        # dropped write must give other counts, or the draws would not show it.
+        kept = draw_counts(probe.state, draws, 2)
+        loaded = draw_counts(seed, draws, 2)
+        if kept == loaded:
+            raise CaseError("%s: seed 0x%08x gives the same counts %s" % (builder.name, seed, kept))
+        return ("writes and reads dropped at handshakes %s, counts %s (dropped seed %s)"
+                % (", ".join(str(edge) for edge in handshakes), kept, loaded))
+    return check
+
+
+def case_axi_abandon():
+    builder = Builder("axi_abandon", "AXI writes and reads dropped by a master reset at the handshake",
+                      seed=1515, tick_period=200)
+    end = 12000
+    length = 8
+    seed = 0x0BADCAFE
+    ready = builder.bring_up()
+    builder.tick_train(400, end)
+
+    # STATUS bit 2 from a transfer offered while the core clears
+    offer(builder, 116, ("nav",), channel=9)
+    builder.read(ADDR_STATUS, ready + 25, exact=True)
+    builder.read(ADDR_TIMEBASE_NOW, 1050, exact=True)
+
+    # A write and a read start four edges before the master's reset, so the
+    # slave raises its readies at K - 2 and sees both valids low at K. Each
+    # reset is followed by an access at the first possible handshake.
+    plans = ((1100, ADDR_TIMEBASE_LOAD, 0x40000000, ADDR_TIMEBASE_NOW),
+             (1500, ADDR_LFSR_SEED, seed, ADDR_LFSR_SEED),
+             (1900, ADDR_STATUS, 0x4, ADDR_STATUS))
+    handshakes = []
+    for cycle, address, data, shown in plans:
+        start = cycle - lbt.WRITE_HANDSHAKE
+        builder.write(address, data, at=start, exact=True)
+        builder.stim.axi_read_abandoned(start, ADDR_ID)
+        first_access = builder.axi_reset(cycle, length, master=True)
+        builder.read(shown, first_access, exact=True)
+        builder.write(ADDR_PERSISTENCE, 3 + len(handshakes), at=first_access, exact=True)
+        builder.read(ADDR_PERSISTENCE, first_access + 20, exact=True)
+        handshakes.append(cycle)
+    builder.read(ADDR_TIMEBASE_NOW, 2450, exact=True)
+
+    # A write and a read offered while the response before each is held. No
+    # ready may rise until that response has gone.
+    builder.write(ADDR_CORR_RATIO, 0x5A5A, at=3000, exact=True)
+    builder.write(ADDR_SNAP_SELECT, 0x7, at=3008, exact=True, early=True)
+    builder.read(ADDR_ID, 3100, exact=True)
+    builder.read(ADDR_CORR_RATIO, 3108, early=True)
+    builder.read(ADDR_SNAP_SELECT, 3200, exact=True)
+
+    # Four engines draw after one whole idle slot, from the LFSR as the core
+    # reset left it.
+    builder.write(ADDR_CHANNEL_ENABLE, 0x000F, at=2200, exact=True)
+    assert builder.mac(2400, 0x000F, OP_START, 0) == 2400
+    probe = LfsrProbe()
+    builder.agents.append(probe)
+    builder.checks.append(abandon_check(builder, probe, handshakes, seed, 4))
+    for strobe in builder.strobes()[2:]:
+        builder.read(ADDR_GRANT, strobe + 100)
+
+    # an ordinary clear and load after it all
+    builder.write(ADDR_STATUS, 0x4, at=11000, exact=True)
+    builder.read(ADDR_STATUS, 11020, exact=True)
+    builder.write(ADDR_TIMEBASE_LOAD, 0x12345678, at=11100, exact=True)
+    builder.read(ADDR_TIMEBASE_NOW, 11150, exact=True)
+    builder.finish(end)
+    return builder
+
+
+# ============================================================================
+# NAV update floods against the expiry scan
+# ============================================================================
+
+def nav_flood(builder, first, last, spacing, skip=()):
+    for cycle in range(first, last + 1, spacing):
+        if cycle not in skip:
+            builder.nav(cycle, builder.rng.randint(0, 3), builder.rng.randint(4, 7),
+                        builder.rng.randint(0, 1), exact=True)
+
+
+def queue_rate_check(builder, channel, accepted, tick):
+    # set by an update kept in the queue, the flag holds to T + 300
+    def check(model):
+        if not model.histories["nav_busy"].at(tick + 300) >> channel & 1:
+            raise CaseError("%s: update of channel %d at %d lost in the burst"
+                            % (builder.name, channel, accepted))
+        return "update of channel %d at %d kept, burst served one per two edges" % (channel, accepted)
+    return check
+
+
+def flag_clear_check(builder, channel, tick, latest):
+    def check(model):
+        busy = model.histories["nav_busy"]
+        cleared = next((edge for edge in range(tick, latest + 1)
+                        if not busy.at(edge) >> channel & 1), None)
+        if cleared is None or not busy.at(tick) >> channel & 1:
+            raise CaseError("%s: channel %d flag not cleared by the scan of tick %d"
+                            % (builder.name, channel, tick))
+        return "channel %d flag cleared at %d, tick %d + %d" % (channel, cleared, tick,
+                                                               cleared - tick)
+    return check
+
+
+def case_nav_flood():
+    builder = Builder("nav_flood", "NAV updates on every second and on every edge across scans",
+                      seed=1616, tick_period=1000)
+    end = 36500
+    ready = builder.bring_up()
+    builder.tick_train(1000, end)
+    strobes = builder.strobes(ready)
+
+    # Engines of channels 5 and 6 draw N = 0 and grant after a whole slot in
+    # which neither flag was set.
+    builder.write(ADDR_ACCESS_CLASS, 0x100)
+    builder.write(ADDR_CHANNEL_ENABLE, 0x0060)
+    builder.mac(800, 0x0060, OP_START, 0)
+
+    # Channel 5's record expires at tick T1 and the flood runs from T1 - 50
+    # to T1 + 3000. The strobe of tick T1 + 1000 starts the slot that shows
+    # whether its flag cleared at the end of T1's scan. The second flood has
+    # an update on every edge, and one update on channel 6 inside it.
+    for strobe, spacing, extra in ((strobes[0], 2, False), (strobes[2], 1, True)):
+        t1 = strobe - lbt.TICK_DELAY - 1000
+        builder.nav(t1 - 1600, 5, 2, 1, exact=True)
+        skip = ()
+        if not extra:
+            # Thirty updates on consecutive edges between scans. Served one
+            # per two edges, the queue still has room for the 29th, which
+            # one per three edges would lose.
+            burst = t1 - 700
+            nav_flood(builder, burst, burst + 29, 1, skip=(burst + 28,))
+            builder.nav(burst + 28, 7, 3, 0, exact=True)
+            builder.checks.append(queue_rate_check(builder, 7, burst + 28, t1))
+        if extra:
+            builder.nav(t1 + 500, 6, 4, 0, exact=True)
+            skip = (t1 + 500,)
+        nav_flood(builder, t1 - 50, t1 + 3000, spacing, skip)
+        for offset in range(1044, 3500, 100):
+            builder.read(ADDR_NAV_BUSY, t1 + offset, exact=True)
+        builder.read(ADDR_STATUS, t1 + 3600, exact=True)
+        builder.write(ADDR_STATUS, 0x1, at=t1 + 3700, exact=True)
+        builder.read(ADDR_STATUS, t1 + 3800, exact=True)
+        builder.checks.append(flag_clear_check(builder, 5, t1, t1 + 400))
+        builder.read(ADDR_GRANT, even(strobe + 9100), exact=True)
+    builder.finish(end)
+    return builder
+
+
+# ============================================================================
+# Expiry scan restarted while updates wait
+# ============================================================================
+
+def restart_check(builder, timing, first_tick, tick, channel):
+    # The second read at T + 1 owes T + 2 to a running scan, but the scan
+    # restarts there. With 16 updates queued after T + 1, the update sampled
+    # at T + 2 is kept only if the head of the queue takes that edge.
+    def check(model):
+        updates = list(timing.updates.values())
+        second = next((update for update in updates if update[2] == tick), None)
+        head = next((update for update in updates if update[2] == tick + 2), None)
+        queued = sum(1 for update in updates
+                     if update[1] <= tick and (update[2] is None or update[2] > tick + 1))
+        old_reads = len(timing.reads[timing.scan_key(first_tick)])
+        new_first = timing.reads[timing.scan_key(tick)][0]
+        kept_channel, _issue, _write = timing.update(tick + 2)
+        text = ("tick %d restarts the scan of tick %d after %d of 64 reads; second read at "
+                "T + 1, %d updates queued, head issues at T + 2, scan reads at T + %d; "
+                "update of channel %d at T + 2 kept, %d updates lost"
+                % (tick, first_tick, old_reads, queued, new_first - tick, kept_channel,
+                   model.stats["nav_lost"]))
+        return timing.require(model.stats["scan_restarts"] == 1 and old_reads < 4 * CHANNELS
+                              and timing.scan_key(first_tick) not in timing.flag_loads
+                              and second is not None and head is not None
+                              and queued == NAV_QUEUE_DEPTH and new_first == tick + 4
+                              and kept_channel == channel and model.stats["nav_lost"] == 0,
+                              text)
+    return check
+
+
+def case_nav_restart():
+    builder = Builder("nav_restart", "NAV queue held full while a tick restarts the expiry scan",
+                      seed=1717, tick_period=400)
+    end = 8000
+    channel = 9
+    builder.bring_up()
+    builder.tick_train(400, end)
+    timing = NavTiming(builder)
+    builder.agents.append(timing)
+
+    # From T1 + 3 the queue fills on consecutive edges while the scan of T1
+    # runs. Its head issues at T1 + 5 + 3j, and the queue holds 16 from
+    # T1 + 27, so later updates come only on issue edges.
+    first_tick = builder.ticks[4]
+    issues = [first_tick + 5 + 3 * index for index in range(8, 31)]
+    arrivals = list(range(first_tick + 3, first_tick + 27)) + issues
+
+    # The extra tick falls on an issue edge, so the second read is at T + 1
+    # and T + 2 is the edge that the scan would be owed. The issue edges
+    # after it start from T + 2.
+    tick = issues[12]
+    builder.tick(tick)
+    arrivals = [cycle for cycle in arrivals if cycle <= tick]
+    arrivals += [tick + 2 + 3 * index for index in range(1, 8)]
+    for cycle in arrivals:
+        builder.nav(cycle, builder.rng.choice((0, 1, 2, 3, 12, 13)), builder.rng.randint(1, 3),
+                    builder.rng.randint(0, 1), exact=True)
+    builder.nav(tick + 2, channel, 12, 1, exact=True)
+    builder.checks.append(restart_check(builder, timing, first_tick, tick, channel))
+
+    # Channel 9 keeps its record for 12 us, and the short records have
+    # expired before the second NAV_BUSY read. No update may be lost.
+    builder.read(ADDR_STATUS, even(tick + 600), exact=True)
+    for delay in (300, 2000, 5200):
+        builder.read(ADDR_NAV_BUSY, even(tick + delay), exact=True)
+    builder.finish(end)
+    return builder
+
+
 CASES = [case_workload, case_idle, case_quarter, case_nav_burst, case_nav_order, case_nav_tick,
          case_expiry_wrap, case_enables, case_draws, case_core_reset, case_axi_reset,
-         case_registers, case_discard_set, case_discard_w1c]
+         case_registers, case_discard_set, case_discard_w1c, case_axi_abandon, case_nav_flood,
+         case_nav_restart]
 
 
 # ============================================================================
diff -ruN a/model/lbt_model.py b/model/lbt_model.py
--- a/model/lbt_model.py
+++ b/model/lbt_model.py
@@ -22,8 +22,11 @@
 DISCARD_FIRST = 2           # a transfer discarded from R0 + 2 sets STATUS bit 2 at E + 1
 AXI_RESET_STAGES = 3        # in axi_clk edges
 AXI_EDGE = 2                # core edges per axi_clk edge
-WRITE_HANDSHAKE = 4         # first sample of AWVALID and WVALID to H
+WRITE_HANDSHAKE = 4         # first sample of AWVALID and WVALID to the handshake K
+WRITE_EFFECT = 6            # to H = K + 2, where the write takes effect
 READ_HANDSHAKE = 4          # first sample of ARVALID to G
+EARLY_DELAY = 4             # later for a transfer offered while the previous response is held
+EARLY_FLAG = 76             # payload bit of such a write or read
 READ_VALUE = 1              # RDATA holds the value after edge G + 1
 LEVEL_DELAY = 1             # register level used by the core from H + 1
 EVENT_DELAY = 2             # core action of a write at H + 2
@@ -43,7 +46,6 @@
 NAV_FLAG_DELAY = 1          # busy flag set at E + 1
 NAV_DROP_DELAY = 3          # mac_grant drops at E + 3
 NAV_ISSUE_DELAY = 2         # an update issues its first record read at E + 2 at the earliest
-NAV_ISSUE_SPACING = 2       # and one update issues in every other cycle
 NAV_WRITE_DELAY = 4         # its record write lands at issue + 4
 NAV_SCAN_START = 1          # the scan of a tick applied at T + 1 starts at T + 2
 NAV_SCAN_TAIL = 4           # flags load four edges after the last scan read
@@ -105,7 +107,7 @@
 ADDR_SNAP_MAG64 = 0x090
 ADDR_SNAP_POWER64 = 0x094
 
-BLOCK_ID = 0x4C425402
+BLOCK_ID = 0x4C425403
 
 # writable registers: offset -> (reset value, field mask)
 WRITABLE = {
@@ -415,10 +417,14 @@
     def tick(self, cycle):
         self.add(cycle, KIND_TICK, 0)
 
-    def axi_write(self, cycle, address, data, strobe=0xF):
+    def axi_write(self, cycle, address, data, strobe=0xF, early=False):
+        # An early write is offered eight edges after the one before it. The
+        # bench holds that write's response until four edges after the early
+        # start, and the early write's handshake follows four edges later.
         assert cycle % AXI_EDGE == 0
         self.writes.append((cycle, address, data & MASK32, strobe))
-        self.add(cycle, KIND_AXI_WRITE, (address << 64) | (strobe << 32) | (data & MASK32))
+        self.add(cycle, KIND_AXI_WRITE,
+                 int(early) << EARLY_FLAG | (address << 64) | (strobe << 32) | (data & MASK32))
 
     def axi_read(self, cycle, address):
         # placed and filled in after the model has run
@@ -428,10 +434,17 @@
         self.core_resets.append((cycle, length))
         self.add(cycle, KIND_CORE_RESET, length)
 
-    def axi_reset(self, cycle, length):
+    def axi_reset(self, cycle, length, master=False):
+        # With master set the AXI master enters reset too and drops the valids
+        # of every transfer it has started from the first low cycle on.
         assert cycle % AXI_EDGE == 0 and length % AXI_EDGE == 0
-        self.axi_resets.append((cycle, length))
-        self.add(cycle, KIND_AXI_RESET, length)
+        self.axi_resets.append((cycle, length, master))
+        self.add(cycle, KIND_AXI_RESET, int(master) << 32 | length)
+
+    def axi_read_abandoned(self, cycle, address):
+        # dropped by a master reset before its address handshake, so no data
+        assert cycle % AXI_EDGE == 0
+        self.add(cycle, KIND_AXI_READ, address << 64)
 
     def finish(self, cycle):
         self.end = cycle
@@ -484,9 +497,12 @@
             for edge in range(cycle, min(size, cycle + length)):
                 core_low[edge] = 1
         axi_low = bytearray(size)
-        for cycle, length in self.stimulus.axi_resets:
+        self.master_resets = []
+        for cycle, length, master in self.stimulus.axi_resets:
             for edge in range(cycle, min(size, cycle + length)):
                 axi_low[edge] = 1
+            if master:
+                self.master_resets.append(cycle)
         self.core_low = core_low
         self.core_in_reset = bytearray(size)
         self.ready = bytearray(size)
@@ -546,8 +562,9 @@
         self.records = [[[False, 0] for _ in range(4)] for _ in range(CHANNELS)]
         self.queue = deque()
         self.nav_updates = []
-        self.nav_last_issue = -NAV_ISSUE_SPACING
+        self.nav_second_read = None
         self.scan = None
+        self.scan_restart = None
         self.apply_next = []
         self.status = 0
         self.status_set_next = 0
@@ -639,13 +656,18 @@
 
     def axi_edge(self, edge, events):
         for _order, kind, payload in events:
-            if kind in (KIND_AXI_WRITE, KIND_AXI_READ):
-                self.check_axi_window(edge, kind)
+            if kind not in (KIND_AXI_WRITE, KIND_AXI_READ):
+                continue
+            if self.abandoned(edge):
+                self.stats["axi_abandoned"] += 1
+                continue
+            delay = EARLY_DELAY if payload >> EARLY_FLAG & 1 else 0
+            self.check_axi_window(edge, kind, delay)
             if kind == KIND_AXI_WRITE:
                 address = (payload >> 64) & 0xFFF
                 strobe = (payload >> 32) & 0xF
                 data = payload & MASK32
-                self.actions[edge + WRITE_HANDSHAKE].append(("write", address, data, strobe))
+                self.actions[edge + WRITE_EFFECT + delay].append(("write", address, data, strobe))
         if edge % AXI_EDGE:
             return
         if self.axi_in_reset[edge]:
@@ -658,16 +680,26 @@
             if action[0] == "write":
                 self.axi_write(edge, *action[1:])
 
-    def check_axi_window(self, edge, kind):
+    def abandoned(self, edge):
+        # A master reset from after the first sample up to the handshake edge
+        # leaves the valids low at the handshake, so the transfer does nothing.
+        # Reads share the write's handshake offset.
+        assert READ_HANDSHAKE == WRITE_HANDSHAKE
+        for cycle in self.master_resets:
+            if edge < cycle <= edge + WRITE_HANDSHAKE:
+                return True
+        return False
+
+    def check_axi_window(self, edge, kind, delay=0):
         # the transfer runs from its first sample to its response
-        last = edge + (WRITE_HANDSHAKE + 4 if kind == KIND_AXI_WRITE else READ_HANDSHAKE + 6)
+        last = edge + delay + (WRITE_EFFECT + 4 if kind == KIND_AXI_WRITE else READ_HANDSHAKE + 6)
         first_ready = edge + WRITE_HANDSHAKE - AXI_EDGE
         for probe in range(edge - AXI_EDGE, last + 1):
             assert not self.axi_low[probe], "AXI transfer overlaps an AXI reset at %d" % edge
         for probe in range(first_ready, last + 1, AXI_EDGE):
             assert not self.axi_in_reset[probe], "AXI transfer before the slave is ready at %d" % edge
 
-    def axi_write(self, handshake, address, data, strobe):
+    def axi_write(self, effect, address, data, strobe):
         word = address & 0xFFC
         byte_mask = 0
         for lane in range(4):
@@ -677,7 +709,7 @@
             _reset, field = WRITABLE[word]
             value = (self.registers[word] & ~byte_mask | data & byte_mask) & field
             self.registers[word] = value
-            self.register_history[word].set(handshake, value)
+            self.register_history[word].set(effect, value)
         event = None
         if word == ADDR_TIMEBASE_LOAD:
             assert strobe == 0xF, "partial write to TIMEBASE_LOAD"
@@ -688,15 +720,15 @@
         elif word == ADDR_STATUS:
             event = ("clear", data & 7 if strobe & 1 else 0)
         if event is not None:
-            act = handshake + EVENT_DELAY
+            act = effect + EVENT_DELAY
             # a status clear acts as usual during the clear sequence
             if event[0] == "clear":
-                assert self.core_window_running(handshake - 4, act + 4), \
-                    "status clear at %d inside a core reset" % handshake
+                assert self.core_window_running(effect - 4, act + 4), \
+                    "status clear at %d inside a core reset" % effect
             else:
-                assert self.core_window_clear(handshake - 4, act + 4), \
-                    "core event at %d inside a core reset or clear" % handshake
-            assert not any(self.axi_low[handshake - 8:act + 1]), "core event beside an AXI reset"
+                assert self.core_window_clear(effect - 4, act + 4), \
+                    "core event at %d inside a core reset or clear" % effect
+            assert not any(self.axi_low[effect - 8:act + 1]), "core event beside an AXI reset"
             self.scheduled_event(act, event)
 
     def scheduled_event(self, edge, event):
@@ -783,7 +815,13 @@
             self.phase = (self.phase + 1) % SLOT_TICKS
             if self.phase == 0:
                 strobe = True
-            assert self.scan is None, "tick before the previous scan ended at %d" % edge
+            # A tick during a scan restarts it and leaves the flags. Generation
+            # stops on a tick after the last read, which no case needs.
+            if self.scan is not None:
+                assert self.scan["end"] is None, \
+                    "tick between the last scan read and the flag load at %d" % edge
+                self.scan_restart = edge
+                self.stats["scan_restarts"] += 1
             self.scan = {"start": edge + NAV_SCAN_START, "now": self.now, "reads": 0, "end": None}
             self.stats["ticks"] += 1
 
@@ -792,9 +830,8 @@
             self.apply_update(*update)
         self.apply_next = []
 
-        # NAV queue: entries leave at their issue edge
-        while self.queue and self.queue[0][2] <= edge:
-            self.queue.popleft()
+        # NAV record read port
+        scan_read = self.nav_read_port(edge)
 
         # NAV update sampled at this edge
         set_now = self.flag_set_next
@@ -810,17 +847,18 @@
                     self.status_set_next |= 1
                     self.stats["nav_lost"] += 1
                 else:
-                    issue = max(edge + NAV_ISSUE_DELAY, self.nav_last_issue + NAV_ISSUE_SPACING)
-                    self.nav_last_issue = issue
-                    self.queue.append((channel, edge, issue))
-                    self.nav_updates.append((channel, edge, issue, issue + NAV_WRITE_DELAY))
+                    # channel, accepted, issue and write edges, the last two
+                    # filled in when the update leaves the queue
+                    update = [channel, edge, None, None]
+                    self.queue.append(update)
+                    self.nav_updates.append(update)
                     self.apply_next.append((channel, bss, expiry))
                     check_bound(len(self.queue) <= NAV_QUEUE_DEPTH, "NAV queue overflow")
 
-        # expiry scan: one record read in each cycle that no update needs
+        # expiry scan
         scan = self.scan
         if scan is not None:
-            if scan["end"] is None and edge > scan["start"] and not self.nav_read_port_busy(edge):
+            if scan_read:
                 scan["reads"] += 1
                 if scan["reads"] == 4 * CHANNELS:
                     scan["end"] = edge + NAV_SCAN_TAIL
@@ -950,23 +988,44 @@
         if signed(expiry - earlier[1], 32) > 0:
             earlier[1] = expiry
 
-    def nav_read_port_busy(self, edge):
-        # an update holds the read port from two edges after its acceptance
-        # until its second read
-        for _channel, accepted, issue, _write in reversed(self.nav_updates):
-            if accepted + NAV_ISSUE_DELAY <= edge <= issue + 1:
-                return True
-            if issue + 1 < edge - 4 * NAV_QUEUE_DEPTH:
-                break
-        return False
+    def nav_read_port(self, edge):
+        """Gives the record read port of an edge to an update or the scan.
+        Returns True for a read of the current scan."""
+        scan = self.scan
+        scan_runs = scan is not None and scan["end"] is None and edge > scan["start"]
+
+        # A restarted scan still runs at T + 1, and its read there is lost.
+        # At T + 2 no scan runs, so that edge is never owed.
+        restarting = self.scan_restart == edge
+        if restarting:
+            scan_runs = True
+
+        # second read of the update issued at the edge before
+        second = self.nav_second_read
+        if second == edge:
+            return False
+
+        # the edge after each second read belongs to a running scan
+        if second == edge - 1 and scan_runs:
+            return not restarting
+
+        # head of the queue, from E + 2 on
+        if self.queue and self.queue[0][1] + NAV_ISSUE_DELAY <= edge:
+            update = self.queue.popleft()
+            update[2] = edge
+            update[3] = edge + NAV_WRITE_DELAY
+            self.nav_second_read = edge + 1
+            return False
+        return scan_runs and not restarting
 
     def scan_records(self, scan):
         scan_now = scan["now"]
         pending = 0
         for channel, accepted, _issue, write in self.nav_updates:
-            if accepted < self.edge and write >= scan["start"]:
+            if accepted < self.edge and (write is None or write >= scan["start"]):
                 pending |= 1 << channel
-        self.nav_updates = [item for item in self.nav_updates if item[3] >= self.edge]
+        self.nav_updates = [item for item in self.nav_updates
+                            if item[3] is None or item[3] >= self.edge]
         result = 0
         for channel in range(CHANNELS):
             active = False
diff -ruN a/model/nav_pipeline.m b/model/nav_pipeline.m
--- a/model/nav_pipeline.m
+++ b/model/nav_pipeline.m
@@ -184,14 +184,20 @@
        & !scan_stage2.full & !scan_end;
 end;
 
+-- The edge after each update's second read belongs to a running scan.
+function scan_owed(): boolean;
+begin
+  return stage_b.full & scan_active & !tick_pulse;
+end;
+
 function issue_update(): boolean;
 begin
-  return !stage_a.full & queue_count > 0;
+  return !stage_a.full & queue_count > 0 & !scan_owed();
 end;
 
 function issue_scan(): boolean;
 begin
-  return !stage_a.full & queue_count = 0 & scan_active & !tick_pulse;
+  return !stage_a.full & (queue_count = 0 | scan_owed()) & scan_active & !tick_pulse;
 end;
 
 function active_count(class_side: boolean; expiry: Time): Address;
@@ -396,7 +402,7 @@
   endif;
 
   -- --------------------------------------------------------------------------
-  -- Read port, updates ahead of the scan
+  -- Read port, updates ahead of the scan but for its owed edge
   -- --------------------------------------------------------------------------
 
   pop := issue_update();
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -30,21 +30,35 @@
 the next transfer of that direction would otherwise start late, because the
 model starts every transfer on its own cycle.
 
+An AXI reset event can also put the bench's AXI master into reset. The
+master then drops the valids of every transfer that it has started from the
+first low cycle on, and any response to such a transfer is an error. A
+transfer can also be marked early. The master then offers it on its cycle,
+eight edges after the transfer before it, whose response the bench holds
+until four edges after that start, so that the slave sees the valids while
+a response is outstanding.
+
 2 Runs
 ======
 
-The workload and the two power runs tick ``tick_1us`` every 1,000 cycles.
-The other runs tick every 400 cycles to fit more slots, which the expiry scan
-allows (it ends 70 cycles after a tick without updates). DFE samples arrive every three cycles in every
-run except ``registers``. The two runs of STATUS bit 2 (``discard_set`` and
-``discard_w1c``) have neither ticks nor samples, and every channel stays
-disabled in them. Each of their reads is placed on its planned cycle, and
-generation stops if one would move. The bench runs ``discard_set`` after
-``expiry_wrap`` and ``discard_w1c`` after ``registers`` in the same
-simulation (``+test=registers +then=discard_w1c``), which keeps the bench at
-twelve runs. Each chained case starts from its own resets at its cycle 0 on
-a rising ``axi_clk`` edge and prints its own SUMMARY line, and the run
-passes only when both cases pass. The following table lists the runs.
+The workload, the two power runs and ``nav_flood`` tick ``tick_1us`` every
+1,000 cycles, and ``axi_abandon`` every 200 cycles. The other runs tick every
+400 cycles to fit more slots, which the expiry scan allows (it ends 70 cycles
+after a tick without updates). ``nav_restart`` adds one tick 65 cycles after
+another, inside that tick's scan. DFE samples arrive every three cycles in
+every run except ``registers`` and the five chained runs below. The two runs
+of STATUS bit 2 (``discard_set`` and ``discard_w1c``) have neither ticks nor
+samples, and every channel stays disabled in them. Each read of these two
+runs and of ``axi_abandon``, ``nav_flood`` and ``nav_restart`` is placed on
+its planned cycle, and generation stops if one would move. The bench runs
+``discard_set`` after ``expiry_wrap``, ``discard_w1c`` after ``registers``,
+``nav_flood`` after ``nav_burst``, ``nav_restart`` after ``nav_tick`` and
+``axi_abandon`` after ``axi_reset`` in the same simulation
+(``+test=registers +then=discard_w1c``), which keeps the bench at twelve
+runs. Each chained case starts from its own resets at its
+cycle 0 on a rising ``axi_clk`` edge and prints its own SUMMARY line, and
+the run passes only when both cases pass. The following table lists the
+runs.
 
 ============  =======  ==================================================================
 Run           Cycles   Coverage
@@ -137,6 +151,36 @@
                        edge before it with the bit set (cleared, then set again) and one
                        edge after it (cleared). An AXI reset alone keeps the bit, read at
                        the first possible handshake, and a core reset clears it. ID read.
+axi_abandon   12,001   A TIMEBASE_LOAD, an LFSR_SEED and a STATUS write (0x4), each with
+                       a read, started four edges before an AXI reset that the master
+                       enters too, so that the readies are high at the handshake edge
+                       and both valids low. None of them may act or answer. TIMEBASE_NOW
+                       counts on, STATUS bit 2 (set during the clear sequence) stays, and
+                       four engines that draw after the resets show the seed unchanged.
+                       The generator stops if the dropped seed would give the same
+                       counts. A write and a read at the first handshake after each
+                       reset, an early write and an early read, then an ordinary clear
+                       and load.
+nav_flood     36,501   Channel 5's record expires at tick T1 while updates of channels 0
+                       to 3 (4 to 7 µs, either class) arrive on every second edge from
+                       T1 - 50 to T1 + 3,000, and again later on every edge (queue full,
+                       STATUS bit 0) with one update of channel 6 inside. The scan keeps
+                       every third edge, so channel 5's flag clears at T1 + 197 (printed
+                       by the generator). NAV_BUSY read from T1 + 1,044 every 100 cycles,
+                       and the engines of channels 5 and 6 (N = 0) grant after the next
+                       slot, which must be free of the flag. Before T1, 30 updates on
+                       consecutive edges between scans, of which the 29th (channel 7)
+                       is kept only if the queue serves one update per two edges.
+nav_restart   8,001    Updates of channels 0 to 3, 12 and 13 (1 to 3 µs) on every edge
+                       from T1 + 3 while the scan of tick T1 runs, until the queue holds
+                       16, then one on each edge where the head of the queue issues. A
+                       second tick at T2 = T1 + 65 restarts the scan, with an update's
+                       second read at T2 + 1. The update of channel 9 (12 µs) sampled at
+                       T2 + 2 is kept only if the head takes that edge, which the
+                       restarting scan is not owed. The generator prints these edges and
+                       stops if one moves or an update is lost. STATUS bit 0 stays clear,
+                       and NAV_BUSY shows channel 9 alone once the short records have
+                       expired, then no channel.
 ============  =======  ==================================================================
 
 3 Mutants that no run catches
