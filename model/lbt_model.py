#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lbt_model.py : cycle-exact reference model of the LBT block
# ----------------------------------------------------------------------------

import bisect
import math
import os
import sys
from collections import defaultdict, deque

from coefficients import coefficients as filter_coefficients
from coefficients import output_bound as filter_output_bound

# ============================================================================
# Timing constants, in core_clk edges after the named edge
# ============================================================================

RESET_STAGES = 3            # pin sampled at L or R0, logic follows at +3
CLEAR_WORDS = 256           # SRAM words cleared after a core reset
READY_AFTER_R0 = RESET_STAGES + CLEAR_WORDS     # first accepted edge R0 + 259
AXI_RESET_STAGES = 3        # in axi_clk edges
AXI_EDGE = 2                # core edges per axi_clk edge
WRITE_HANDSHAKE = 4         # first sample of AWVALID and WVALID to H
READ_HANDSHAKE = 4          # first sample of ARVALID to G
READ_VALUE = 1              # RDATA holds the value after edge G + 1
LEVEL_DELAY = 1             # register level used by the core from H + 1
EVENT_DELAY = 2             # core action of a write at H + 2
EN_CORE_DELAY = 1           # en_core loads CHANNEL_ENABLE at H + 1
FE_RUN_HISTORY = 2          # fe_run 1 after t - 2 and t - 1 to accept at t
BIN_LATENCY = 24            # bin enters the back end at B = t(n) + 24
ENERGY_DELAY = 3            # accumulator adds at B + 3
CORR_DELAY = 8              # correlator sums update at B + 8
CORR_RATIO_LEAD = 4         # with the ratio as it is after edge B + 4
TICK_DELAY = 1              # now increments at T + 1
SLOT_TICKS = 9              # strobe S = T + 1 of every ninth tick
DECISION_DELAY = 1          # slot decisions and snapshots at S + 1
CLASS_DELAY = 2             # class C and engine slot update at S + 2
MAC_CLASS_DELAY = 1         # mac_class follows class C one edge later
DRAW_FIRST = 4              # first draw at S + 4
REQUEST_DELAY = 2           # MAC request acts at R + 2
NAV_FLAG_DELAY = 1          # busy flag set at E + 1
NAV_DROP_DELAY = 3          # mac_grant drops at E + 3
NAV_ISSUE_DELAY = 2         # an update issues its first record read at E + 2 at the earliest
NAV_ISSUE_SPACING = 2       # and one update issues in every other cycle
NAV_WRITE_DELAY = 4         # its record write lands at issue + 4
NAV_SCAN_START = 1          # the scan of a tick applied at T + 1 starts at T + 2
NAV_SCAN_TAIL = 4           # flags load four edges after the last scan read
DISABLE_DELAY = 2           # engine idle and class 11 at H + 2

# ============================================================================
# Sizes and defaults
# ============================================================================

CHANNELS = 16
TAPS = 3
NAV_QUEUE_DEPTH = 16
LFSR_DEFAULT = 0xACE1ACE1
LFSR_DRAW_STEPS = 32
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# stimulus and expectation kinds
KIND_DFE = 0x01
KIND_NAV = 0x02
KIND_MAC = 0x03
KIND_TICK = 0x04
KIND_AXI_WRITE = 0x05
KIND_AXI_READ = 0x06
KIND_CORE_RESET = 0x07
KIND_AXI_RESET = 0x08
KIND_END = 0x09
KIND_GRANT = 0x10
KIND_CLASS = 0x11

# engine states
IDLE, DEFER, COUNT, DRAW, GRANT = range(5)

# MAC operations
OP_START, OP_SUCCESS, OP_FAILURE, OP_CANCEL = range(4)

# ============================================================================
# Register map
# ============================================================================

ADDR_ID = 0x000
ADDR_CHANNEL_ENABLE = 0x004
ADDR_STATUS = 0x008
ADDR_PERSISTENCE = 0x00C
ADDR_TIMEBASE_LOAD = 0x010
ADDR_TIMEBASE_NOW = 0x014
ADDR_LFSR_SEED = 0x018
ADDR_CORR_RATIO = 0x01C
ADDR_ACCESS_CLASS = 0x020
ADDR_GRANT = 0x030
ADDR_NAV_BUSY = 0x034
ADDR_CLASS = 0x038
ADDR_OBSERVATION = 0x03C
ADDR_ED_THRESHOLD = 0x040
ADDR_SNAP_SELECT = 0x080
ADDR_SNAP_ENERGY = 0x084
ADDR_SNAP_MAG16 = 0x088
ADDR_SNAP_POWER16 = 0x08C
ADDR_SNAP_MAG64 = 0x090
ADDR_SNAP_POWER64 = 0x094

BLOCK_ID = 0x4C425401

# writable registers: offset -> (reset value, field mask)
WRITABLE = {
    ADDR_CHANNEL_ENABLE: (0x00000000, 0x0000FFFF),
    ADDR_PERSISTENCE: (0x00000002, 0x00000007),
    ADDR_TIMEBASE_LOAD: (0x00000000, 0xFFFFFFFF),
    ADDR_LFSR_SEED: (LFSR_DEFAULT, 0xFFFFFFFF),
    ADDR_CORR_RATIO: (0x0000A0A0, 0x0000FFFF),
    ADDR_ACCESS_CLASS + 0x0: (0x00000132, 0x00000FFF),
    ADDR_ACCESS_CLASS + 0x4: (0x00000143, 0x00000FFF),
    ADDR_ACCESS_CLASS + 0x8: (0x00000364, 0x00000FFF),
    ADDR_ACCESS_CLASS + 0xC: (0x000007A4, 0x00000FFF),
    ADDR_SNAP_SELECT: (0x00000000, 0x0000000F),
}
for _channel in range(CHANNELS):
    WRITABLE[ADDR_ED_THRESHOLD + 4 * _channel] = (0x00004000, 0xFFFFFFFF)

# read-only registers kept in the core domain: offset -> (history name, field mask)
CORE_STATUS = {
    ADDR_STATUS: ("status", 0x00000003),
    ADDR_TIMEBASE_NOW: ("now", 0xFFFFFFFF),
    ADDR_GRANT: ("grant", 0x0000FFFF),
    ADDR_NAV_BUSY: ("nav_busy", 0x0000FFFF),
    ADDR_CLASS: ("class", 0xFFFFFFFF),
    ADDR_OBSERVATION: ("observation", 0xFFFFFFFF),
    ADDR_SNAP_ENERGY: ("snap_energy", 0xFFFFFFFF),
    ADDR_SNAP_MAG16: ("snap_mag16", 0xFFFFFFFF),
    ADDR_SNAP_POWER16: ("snap_power16", 0xFFFFFFFF),
    ADDR_SNAP_MAG64: ("snap_mag64", 0xFFFFFFFF),
    ADDR_SNAP_POWER64: ("snap_power64", 0xFFFFFFFF),
}

# ============================================================================
# Interpretation choices
# ============================================================================

# The specification leaves these points open. The model runs every case with
# each alternative and the generator rejects a case whose checked outputs
# depend on the choice.
BASELINE = {
    "nav_drop": "level",            # grant drop on flag level or on its rise
    "start_blocks": False,          # ignored start still blocks the slot update
    "draw_preempt": "stall",        # request on a draw edge stalls the draws
    "observation_partial": "keep",  # OBSERVATION after a slot that is not whole
    "status_axi_reset": "keep",     # STATUS across an AXI reset alone
}

ALTERNATIVES = [
    ("start_blocks", True),
    ("draw_preempt", "next"),
    ("observation_partial", "write"),
    ("status_axi_reset", "clear"),
]


class BoundError(AssertionError):
    pass


def check_bound(condition, message):
    if not condition:
        raise BoundError(message)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if value < low else high if value > high else value


def half_round(value):
    return (value + 1) >> 1


def bit_reverse4(value):
    return int("{:04b}".format(value)[::-1], 2)


# ============================================================================
# Twiddles
# ============================================================================

TWIDDLE_TABLE = {1: (15137, -6270), 2: (11585, -11585), 3: (6270, -15137),
                 6: (-11585, -11585), 9: (-15137, 6270)}


def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / 16.0
    return (math.floor(16384.0 * math.cos(angle) + 0.5),
            math.floor(-16384.0 * math.sin(angle) + 0.5))


TWIDDLE_EXPONENT = [(p & 3) * ((p >> 3) + 2 * ((p >> 2) & 1)) for p in range(16)]
TWIDDLES = [twiddle(e) for e in TWIDDLE_EXPONENT]
for _e, _w in TWIDDLE_TABLE.items():
    assert twiddle(_e) == _w
assert twiddle(0) == (16384, 0) and twiddle(4) == (0, -16384)


# ============================================================================
# Front end: polyphase filter and FFT
# ============================================================================

def fft16(frame):
    def add(a, b):
        return (half_round(a[0] + b[0]), half_round(a[1] + b[1]))

    def sub(a, b):
        return (half_round(a[0] - b[0]), half_round(a[1] - b[1]))

    def minus_j(a):
        return (a[1], -a[0])

    # stage 1, span 8
    s1 = [None] * 16
    for i in range(8):
        s1[i] = add(frame[i], frame[i + 8])
        s1[i + 8] = sub(frame[i], frame[i + 8])

    # stage 2, span 4
    s2 = [None] * 16
    for h in (0, 8):
        for i in range(4):
            a = s1[h + i]
            b = s1[h + i + 4]
            if h == 8:
                b = minus_j(b)
            s2[h + i] = add(a, b)
            s2[h + i + 4] = sub(a, b)

    # twiddle
    t = [None] * 16
    for p in range(16):
        a, b = s2[p]
        c, d = TWIDDLES[p]
        t[p] = ((a * c - b * d + 8192) >> 14, (a * d + b * c + 8192) >> 14)

    # stage 3, span 2
    s3 = [None] * 16
    for q in (0, 4, 8, 12):
        for i in (0, 1):
            s3[q + i] = add(t[q + i], t[q + i + 2])
            s3[q + i + 2] = sub(t[q + i], t[q + i + 2])

    # stage 4, span 1
    s4 = [None] * 16
    for q in range(0, 16, 2):
        a = s3[q]
        b = s3[q + 1]
        if q % 4 == 2:
            b = minus_j(b)
        s4[q] = add(a, b)
        s4[q + 1] = sub(a, b)

    for stage in (s1, s2, t, s3, s4):
        for value in stage:
            check_bound(fits_signed(value[0], 16) and fits_signed(value[1], 16),
                        "FFT value outside 16 bits")
    return s4


class FrontEnd:
    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.taps = len(coefficients) // 16
        self.output_bound = filter_output_bound(coefficients)
        check_bound(self.output_bound < 23170, "filter output bound above 23,170")
        self.restart()

    def restart(self):
        self.count = 0
        self.history = deque(maxlen=16 * self.taps)
        self.frame = []
        self.bins = None

    def push(self, sample_i, sample_q):
        n = self.count
        branch = n & 15
        self.history.append((sample_i, sample_q))
        size = len(self.history)
        acc_re = 0
        acc_im = 0
        for k in range(self.taps):
            if n - 16 * k < 0:
                break
            x = self.history[size - 1 - 16 * k]
            h = self.coefficients[16 * k + branch]
            acc_re += h * x[0]
            acc_im += h * x[1]
        y = ((acc_re + 2048) >> 12, (acc_im + 2048) >> 12)
        check_bound(abs(y[0]) <= self.output_bound and abs(y[1]) <= self.output_bound,
                    "filter output above its bound")
        self.frame.append(y)
        if branch == 15:
            self.bins = fft16(self.frame)
            self.frame = []
        self.count += 1
        if n < 15:
            return None
        position = (n - 15) & 15
        return position, self.bins[position]


# ============================================================================
# Preamble correlator, one lag, all channels
# ============================================================================

class Correlator:
    def __init__(self, lag):
        self.lag = lag
        self.sum_width = 21 if lag == 16 else 23
        self.power_width = 20 if lag == 16 else 22
        self.reset()

    def reset(self):
        self.history = [[(0, 0, 0, 0)] * self.lag for _ in range(CHANNELS)]
        self.pointer = [0] * CHANNELS
        self.product = [(0, 0)] * CHANNELS
        self.power = [0] * CHANNELS

    def magnitude(self, channel):
        a = abs(self.product[channel][0])
        b = abs(self.product[channel][1])
        return max(a, b) + (min(a, b) >> 1)

    def update(self, channel, rail_re, rail_im, ratio):
        x_re = saturate(rail_re, 8)
        x_im = saturate(rail_im, 8)
        pointer = self.pointer[channel]
        old_re, old_im, old_p_re, old_p_im = self.history[channel][pointer]
        p_re = x_re * old_re + x_im * old_im
        p_im = x_im * old_re - x_re * old_im
        check_bound(fits_signed(p_re, 17) and fits_signed(p_im, 17), "lag product outside 17 bits")
        sum_re = self.product[channel][0] + p_re - old_p_re
        sum_im = self.product[channel][1] + p_im - old_p_im
        power = self.power[channel] + x_re * x_re + x_im * x_im - old_re * old_re - old_im * old_im
        check_bound(fits_signed(sum_re, self.sum_width) and fits_signed(sum_im, self.sum_width),
                    "lag product sum outside its width")
        check_bound(0 <= power < (1 << self.power_width), "power sum outside its width")
        self.product[channel] = (sum_re, sum_im)
        self.power[channel] = power
        self.history[channel][pointer] = (x_re, x_im, p_re, p_im)
        self.pointer[channel] = (pointer + 1) % self.lag
        return 256 * self.magnitude(channel) > ratio * power


# ============================================================================
# Backoff engine
# ============================================================================

class Engine:
    __slots__ = ("state", "priority", "window", "defer", "count", "held", "started")

    def __init__(self):
        self.state = IDLE
        self.started = False
        self.priority = 0
        self.window = 0
        self.defer = 0
        self.count = 0
        self.held = False


def lfsr_step(state):
    feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
    return ((state << 1) | feedback) & MASK32


# ============================================================================
# Stimulus
# ============================================================================

class Stimulus:
    def __init__(self, name):
        self.name = name
        self.events = defaultdict(list)
        self.order = 0
        self.core_resets = []
        self.axi_resets = []
        self.end = None
        self.reads = []
        self.writes = []

    def add(self, cycle, kind, payload):
        assert cycle >= 0
        self.events[cycle].append((self.order, kind, payload))
        self.order += 1

    def dfe(self, cycle, sample_i, sample_q):
        self.add(cycle, KIND_DFE, ((sample_i & 0xFFF) << 12) | (sample_q & 0xFFF))

    def nav(self, cycle, channel, duration, bss):
        self.add(cycle, KIND_NAV, (int(bss) << 20) | (channel << 16) | (duration & 0xFFFF))

    def mac(self, cycle, channels, operation, priority=0):
        self.add(cycle, KIND_MAC, (priority << 18) | (operation << 16) | (channels & MASK16))

    def tick(self, cycle):
        self.add(cycle, KIND_TICK, 0)

    def axi_write(self, cycle, address, data, strobe=0xF):
        assert cycle % AXI_EDGE == 0
        self.writes.append((cycle, address, data & MASK32, strobe))
        self.add(cycle, KIND_AXI_WRITE, (address << 64) | (strobe << 32) | (data & MASK32))

    def axi_read(self, cycle, address):
        # placed and filled in after the model has run
        self.reads.append((cycle, address))

    def core_reset(self, cycle, length):
        self.core_resets.append((cycle, length))
        self.add(cycle, KIND_CORE_RESET, length)

    def axi_reset(self, cycle, length):
        assert cycle % AXI_EDGE == 0 and length % AXI_EDGE == 0
        self.axi_resets.append((cycle, length))
        self.add(cycle, KIND_AXI_RESET, length)

    def finish(self, cycle):
        self.end = cycle
        self.add(cycle, KIND_END, 0)


class History:
    """Values of one signal after each edge, kept as a list of changes."""

    def __init__(self, value):
        self.edges = [-1]
        self.values = [value]

    def set(self, edge, value):
        if value != self.values[-1]:
            self.edges.append(edge)
            self.values.append(value)

    def at(self, edge):
        return self.values[bisect.bisect_right(self.edges, edge) - 1]

    def stable(self, first, last):
        index = bisect.bisect_right(self.edges, first)
        return index >= len(self.edges) or self.edges[index] > last


# ============================================================================
# Model
# ============================================================================

class Model:
    def __init__(self, stimulus, choices=None, agent=None, coefficients=None):
        self.stimulus = stimulus
        self.choices = dict(BASELINE)
        if choices:
            self.choices.update(choices)
        self.agent = agent
        self.coefficients = coefficients or filter_coefficients(TAPS)
        self.end = stimulus.end
        self.prepare_resets()

    # ------------------------------------------------------------------
    # Reset timing from the reset events
    # ------------------------------------------------------------------

    def prepare_resets(self):
        size = self.end + 16
        core_low = bytearray(size)
        for cycle, length in self.stimulus.core_resets:
            for edge in range(cycle, min(size, cycle + length)):
                core_low[edge] = 1
        axi_low = bytearray(size)
        for cycle, length in self.stimulus.axi_resets:
            for edge in range(cycle, min(size, cycle + length)):
                axi_low[edge] = 1
        self.core_low = core_low
        self.core_in_reset = bytearray(size)
        self.ready = bytearray(size)
        high_run = 0
        for edge in range(size):
            self.core_in_reset[edge] = 1 if edge < RESET_STAGES else core_low[edge - RESET_STAGES]
            high_run = 0 if core_low[edge] else high_run + 1
            self.ready[edge] = 1 if high_run > READY_AFTER_R0 and edge >= high_run else 0
        # AXI domain logic is reset at even core edge e when axi_rst_n was
        # sampled low three axi_clk edges earlier
        self.axi_low = axi_low
        self.axi_in_reset = bytearray(size)
        delay = AXI_RESET_STAGES * AXI_EDGE
        for edge in range(0, size, AXI_EDGE):
            self.axi_in_reset[edge] = 1 if edge < delay else axi_low[edge - delay]

    def core_window_clear(self, first, last):
        """True if the core is out of reset and clear from first to last."""
        return all(self.ready[edge] for edge in range(max(first, 0), last + 1))

    # ------------------------------------------------------------------
    # State
    # ------------------------------------------------------------------

    def reset_axi_registers(self):
        for address, (value, _mask) in WRITABLE.items():
            self.registers[address] = value
            self.register_history[address].set(self.edge, value)

    def reset_core(self):
        self.now = 0
        self.phase = 0
        self.last_strobe = None
        self.front_end.restart()
        self.fe_epoch += 1
        self.core_epoch += 1
        self.scheduled = defaultdict(list)
        self.accumulator = [0] * CHANNELS
        self.detect16 = 0
        self.detect64 = 0
        self.lag16.reset()
        self.lag64.reset()
        self.off_mask = MASK16
        self.nav_mask = MASK16
        self.decision = None
        self.nav_flags = 0
        self.flag_set_next = 0
        self.records = [[[False, 0] for _ in range(4)] for _ in range(CHANNELS)]
        self.queue = deque()
        self.nav_updates = []
        self.nav_last_issue = -NAV_ISSUE_SPACING
        self.scan = None
        self.apply_next = []
        self.status = 0
        self.status_set_next = 0
        self.tick_next = False
        self.request_pipe = [None] * REQUEST_DELAY
        self.nav_before = 0
        self.engines = [Engine() for _ in range(CHANNELS)]
        self.grant_mask = 0
        self.active_mask = 0
        self.draw_mask = 0
        self.draw_previous = 0
        self.lfsr = LFSR_DEFAULT
        self.class_state = [3] * CHANNELS
        self.class_dirty = True
        self.class_packed = MASK32
        self.class_known = 0
        self.pending = [0] * CHANNELS
        self.persist = [0] * CHANNELS
        self.observation = 0
        self.snap = (0, 0, 0, 0, 0)
        self.mac_grant = 0
        self.mac_class = MASK32
        self.grant_port = 0

    def initial_state(self):
        self.edge = -1
        self.registers = {}
        self.register_history = {address: History(value) for address, (value, _m) in WRITABLE.items()}
        self.reset_axi_registers()
        self.front_end = FrontEnd(self.coefficients)
        self.lag16 = Correlator(16)
        self.lag64 = Correlator(64)
        self.fe_epoch = 0
        self.core_epoch = 0
        self.en_core = 0
        self.enable_changes = []
        self.fe_history = deque([0, 0], maxlen=FE_RUN_HISTORY)
        self.reset_core()
        self.actions = defaultdict(list)
        self.histories = {
            "now": History(0), "grant": History(0), "nav_busy": History(0),
            "class": History(MASK32), "mac_class": History(MASK32),
            "observation": History(0), "status": History(0),
            "snap_energy": History(0), "snap_mag16": History(0), "snap_power16": History(0),
            "snap_mag64": History(0), "snap_power64": History(0),
        }
        self.grant_changes = []
        self.class_changes = []
        self.stats = defaultdict(int)

    # ------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------

    def run(self):
        self.initial_state()
        for edge in range(self.end + 1):
            self.edge = edge
            events = self.stimulus.events.get(edge, ())
            if self.core_in_reset[edge]:
                self.core_reset_edge(edge)
            else:
                self.core_edge(edge, events)
            self.axi_edge(edge, events)
            self.record(edge)
            if self.agent is not None:
                self.agent(self, edge)
        return self

    def core_reset_edge(self, edge):
        self.reset_core()
        self.en_core = self.registers[ADDR_CHANNEL_ENABLE]
        self.fe_history.append(0)
        self.stats["reset_edges"] += 1

    # ------------------------------------------------------------------
    # AXI domain
    # ------------------------------------------------------------------

    def axi_edge(self, edge, events):
        for _order, kind, payload in events:
            if kind in (KIND_AXI_WRITE, KIND_AXI_READ):
                self.check_axi_window(edge, kind)
            if kind == KIND_AXI_WRITE:
                address = (payload >> 64) & 0xFFF
                strobe = (payload >> 32) & 0xF
                data = payload & MASK32
                self.actions[edge + WRITE_HANDSHAKE].append(("write", address, data, strobe))
        if edge % AXI_EDGE:
            return
        if self.axi_in_reset[edge]:
            self.reset_axi_registers()
            if self.choices["status_axi_reset"] == "clear":
                self.status = 0
            return
        for action in self.actions.pop(edge, ()):
            if action[0] == "write":
                self.axi_write(edge, *action[1:])

    def check_axi_window(self, edge, kind):
        # the transfer runs from its first sample to its response
        last = edge + (WRITE_HANDSHAKE + 4 if kind == KIND_AXI_WRITE else READ_HANDSHAKE + 6)
        first_ready = edge + WRITE_HANDSHAKE - AXI_EDGE
        for probe in range(edge - AXI_EDGE, last + 1):
            assert not self.axi_low[probe], "AXI transfer overlaps an AXI reset at %d" % edge
        for probe in range(first_ready, last + 1, AXI_EDGE):
            assert not self.axi_in_reset[probe], "AXI transfer before the slave is ready at %d" % edge

    def axi_write(self, handshake, address, data, strobe):
        word = address & 0xFFC
        byte_mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                byte_mask |= 0xFF << (8 * lane)
        if word in WRITABLE:
            _reset, field = WRITABLE[word]
            value = (self.registers[word] & ~byte_mask | data & byte_mask) & field
            self.registers[word] = value
            self.register_history[word].set(handshake, value)
        event = None
        if word == ADDR_TIMEBASE_LOAD:
            assert strobe == 0xF, "partial write to TIMEBASE_LOAD"
            event = ("load", self.registers[word])
        elif word == ADDR_LFSR_SEED:
            assert strobe == 0xF, "partial write to LFSR_SEED"
            event = ("seed", self.registers[word])
        elif word == ADDR_STATUS:
            event = ("clear", data & 3 if strobe & 1 else 0)
        if event is not None:
            act = handshake + EVENT_DELAY
            assert self.core_window_clear(handshake - 4, act + 4), \
                "core event at %d inside a core reset or clear" % handshake
            assert not any(self.axi_low[handshake - 8:act + 1]), "core event beside an AXI reset"
            self.scheduled_event(act, event)

    def scheduled_event(self, edge, event):
        self.scheduled[edge].append(("event", self.core_epoch) + event)

    # ------------------------------------------------------------------
    # Core domain
    # ------------------------------------------------------------------

    def core_edge(self, edge, events):
        ready = self.ready[edge]
        choices = self.choices
        registers = self.registers

        # inputs sampled at this edge
        dfe = nav = request = None
        tick = False
        for _order, kind, payload in events:
            if kind == KIND_DFE:
                dfe = (signed(payload >> 12, 12), signed(payload, 12))
            elif kind == KIND_NAV:
                nav = (payload >> 16 & 15, payload & 0xFFFF, payload >> 20 & 1)
            elif kind == KIND_MAC:
                request = (payload & MASK16, payload >> 16 & 3, payload >> 18 & 3)
            elif kind == KIND_TICK:
                tick = True

        # actions due at this edge
        due = self.scheduled.pop(edge, ())
        load = seed = clear = None
        bins = []
        energy_adds = []
        corr_updates = []
        for item in due:
            if item[1] != self.core_epoch:
                continue
            if item[0] == "event":
                if item[2] == "load":
                    load = item[3]
                elif item[2] == "seed":
                    seed = item[3]
                else:
                    clear = item[3]
            elif item[0] == "bin":
                bins.append(item)
            elif item[0] == "energy":
                energy_adds.append(item)
            elif item[0] == "corr":
                corr_updates.append(item)

        en_old = self.en_core
        en_new = registers[ADDR_CHANNEL_ENABLE]
        disabled = ~en_old & MASK16
        strobe_previous = self.last_strobe == edge - 1 and self.last_strobe is not None
        decision_previous = self.decision

        # mac_class follows the class of the previous edge
        self.mac_class = self.pack_class()

        # slot decisions at S + 1
        if strobe_previous:
            self.decide(edge)
            self.off_mask = ~en_old & MASK16
            self.nav_mask = 0
        else:
            self.decision = None

        # timebase
        status_set = self.status_set_next
        self.status_set_next = 0
        strobe = False
        tick_now = self.tick_next
        self.tick_next = bool(tick and ready)
        if load is not None:
            assert not tick_now, "timebase load and tick on one edge at %d" % edge
            if self.load_blocked():
                status_set |= 2
            else:
                self.now = load
            self.stats["loads"] += 1
        if tick_now:
            if load is None:
                self.now = (self.now + 1) & MASK32
            self.phase = (self.phase + 1) % SLOT_TICKS
            if self.phase == 0:
                strobe = True
            assert self.scan is None, "tick before the previous scan ended at %d" % edge
            self.scan = {"start": edge + NAV_SCAN_START, "now": self.now, "reads": 0, "end": None}
            self.stats["ticks"] += 1

        # NAV records: updates accepted at the previous edge
        for update in self.apply_next:
            self.apply_update(*update)
        self.apply_next = []

        # NAV queue: entries leave at their issue edge
        while self.queue and self.queue[0][2] <= edge:
            self.queue.popleft()

        # NAV update sampled at this edge
        set_now = self.flag_set_next
        flags = self.nav_flags | set_now
        self.flag_set_next = 0
        if nav is not None and ready:
            channel, duration, bss = nav
            self.stats["nav_updates"] += 1
            if duration and not duration & 0x8000:
                expiry = (self.now + duration) & MASK32
                self.flag_set_next |= 1 << channel
                if len(self.queue) >= NAV_QUEUE_DEPTH:
                    self.status_set_next |= 1
                    self.stats["nav_lost"] += 1
                else:
                    issue = max(edge + NAV_ISSUE_DELAY, self.nav_last_issue + NAV_ISSUE_SPACING)
                    self.nav_last_issue = issue
                    self.queue.append((channel, edge, issue))
                    self.nav_updates.append((channel, edge, issue, issue + NAV_WRITE_DELAY))
                    self.apply_next.append((channel, bss, expiry))
                    check_bound(len(self.queue) <= NAV_QUEUE_DEPTH, "NAV queue overflow")

        # expiry scan: one record read in each cycle that no update needs
        scan = self.scan
        if scan is not None:
            if scan["end"] is None and edge > scan["start"] and not self.nav_read_port_busy(edge):
                scan["reads"] += 1
                if scan["reads"] == 4 * CHANNELS:
                    scan["end"] = edge + NAV_SCAN_TAIL
            if scan["end"] == edge:
                flags = self.scan_records(scan) | set_now
                self.scan = None
        nav_previous = self.nav_flags
        self.nav_flags = flags

        # status bits
        if clear is not None:
            self.status &= ~clear
        self.status |= status_set

        # front end
        fe_old = self.fe_history[-1]
        fe_new = 1 if en_old else 0
        if dfe is not None and ready and self.fe_history[0] and self.fe_history[1]:
            self.stats["samples"] += 1
            out = self.front_end.push(*dfe)
            if out is not None:
                position, value = out
                channel = bit_reverse4(position) ^ 8
                self.scheduled[edge + BIN_LATENCY].append(
                    ("bin", self.core_epoch, self.fe_epoch, channel, value[0], value[1]))
        if fe_new and not fe_old:
            self.front_end.restart()
        if fe_old and not fe_new:
            self.fe_epoch += 1
        self.fe_history.append(fe_new)

        # bins entering the back end
        for _tag, _core, epoch, channel, rail_re, rail_im in bins:
            if epoch != self.fe_epoch:
                self.stats["bins_discarded"] += 1
                continue
            self.stats["bins"] += 1
            if not en_old >> channel & 1:
                continue
            self.stats["bins_processed"] += 1
            power = rail_re * rail_re + rail_im * rail_im
            check_bound(power < (1 << 32), "bin power outside 32 bits")
            self.scheduled[edge + ENERGY_DELAY].append(("energy", self.core_epoch, channel, power))
            self.scheduled[edge + CORR_DELAY].append(("corr", self.core_epoch, channel, rail_re, rail_im))

        # energy accumulators
        if strobe_previous:
            self.accumulator = [0] * CHANNELS
        for _tag, _core, channel, power in energy_adds:
            value = self.accumulator[channel] + power
            check_bound(value < (1 << 40), "energy accumulator outside 40 bits")
            self.accumulator[channel] = value

        # correlators
        if strobe_previous:
            self.detect16 = 0
            self.detect64 = 0
        ratio = self.register_history[ADDR_CORR_RATIO].at(edge - CORR_RATIO_LEAD)
        for _tag, _core, channel, rail_re, rail_im in corr_updates:
            if self.lag16.update(channel, rail_re, rail_im, ratio & 0xFF):
                self.detect16 |= 1 << channel
            if self.lag64.update(channel, rail_re, rail_im, ratio >> 8 & 0xFF):
                self.detect64 |= 1 << channel

        # class per channel
        if disabled & self.class_known:
            self.class_dirty = True
            for channel in range(CHANNELS):
                if disabled >> channel & 1:
                    self.class_state[channel] = 3
                    self.persist[channel] = 0
        if decision_previous is not None:
            self.classify(decision_previous, disabled)
            self.class_dirty = True
        self.pack_class()

        # backoff engines
        self.en_pending = en_new
        self.engines_edge(edge, disabled, self.request_pipe[-1], decision_previous,
                          nav_previous, seed)
        self.request_pipe = [request if ready else None] + self.request_pipe[:-1]

        # en_core and slot windows
        if en_new != self.en_core:
            self.enable_changes.append((edge, en_new ^ self.en_core))
        self.en_core = en_new
        self.off_mask |= ~en_new & MASK16
        self.nav_mask |= self.nav_flags
        if strobe:
            self.last_strobe = edge
            self.stats["slots"] += 1

    # ------------------------------------------------------------------
    # NAV records
    # ------------------------------------------------------------------

    def enable_changed_near(self, channel):
        if (self.en_pending ^ self.en_core) >> channel & 1:
            return True
        for edge, changed in reversed(self.enable_changes):
            if edge < self.edge - 4:
                break
            if changed >> channel & 1:
                return True
        return False

    def load_blocked(self):
        if self.queue or self.apply_next:
            return True
        return any(record[0] for records in self.records for record in records)

    def apply_update(self, channel, bss, expiry):
        records = self.records[channel]
        first = 0 if bss else 2
        pair = records[first:first + 2]
        for record in records:
            if record[0]:
                distance = signed(record[1] - self.now, 32)
                check_bound(abs(distance) < (1 << 15), "valid record beyond 2^15 us of now")
        self.stats["nav_applied"] += 1
        for record in pair:
            if not record[0]:
                record[0] = True
                record[1] = expiry
                return
        earlier = pair[0] if signed(pair[1][1] - pair[0][1], 32) >= 0 else pair[1]
        if signed(expiry - earlier[1], 32) > 0:
            earlier[1] = expiry

    def nav_read_port_busy(self, edge):
        # an update holds the read port from two edges after its acceptance
        # until its second read
        for _channel, accepted, issue, _write in reversed(self.nav_updates):
            if accepted + NAV_ISSUE_DELAY <= edge <= issue + 1:
                return True
            if issue + 1 < edge - 4 * NAV_QUEUE_DEPTH:
                break
        return False

    def scan_records(self, scan):
        scan_now = scan["now"]
        pending = 0
        for channel, accepted, _issue, write in self.nav_updates:
            if accepted < self.edge and write >= scan["start"]:
                pending |= 1 << channel
        self.nav_updates = [item for item in self.nav_updates if item[3] >= self.edge]
        result = 0
        for channel in range(CHANNELS):
            active = False
            for record in self.records[channel]:
                if record[0]:
                    if signed(record[1] - scan_now, 32) > 0:
                        active = True
                    else:
                        record[0] = False
            if active:
                result |= 1 << channel
        return result | pending

    # ------------------------------------------------------------------
    # Slot decisions and classification
    # ------------------------------------------------------------------

    def decide(self, edge):
        registers = self.registers
        whole = ~self.off_mask & MASK16
        nav = self.nav_mask
        idle = 0
        observations = [0] * CHANNELS
        energy_busy = 0
        for channel in range(CHANNELS):
            energy = self.accumulator[channel] >> 8
            check_bound(energy <= MASK32, "slot energy outside 32 bits")
            busy = energy > registers[ADDR_ED_THRESHOLD + 4 * channel]
            detected = (self.detect16 | self.detect64) >> channel & 1
            observations[channel] = 0 if not busy else 1 if detected else 2
            if busy:
                energy_busy |= 1 << channel
            if whole >> channel & 1 and not busy and not nav >> channel & 1:
                idle |= 1 << channel
        self.decision = (whole, idle, observations)
        observation = self.observation
        for channel in range(CHANNELS):
            if whole >> channel & 1 or self.choices["observation_partial"] == "write":
                observation &= ~(3 << 2 * channel)
                observation |= observations[channel] << 2 * channel
        self.observation = observation
        selected = registers[ADDR_SNAP_SELECT] & 15
        self.snap = (self.accumulator[selected] >> 8,
                     self.lag16.magnitude(selected), self.lag16.power[selected],
                     self.lag64.magnitude(selected), self.lag64.power[selected])
        self.stats["idle_slots"] += bin(idle).count("1")
        self.stats["busy_energy_slots"] += bin(energy_busy).count("1")

    def classify(self, decision, disabled):
        whole, _idle, observations = decision
        threshold = self.registers[ADDR_PERSISTENCE] & 7
        for channel in range(CHANNELS):
            if disabled >> channel & 1 or not whole >> channel & 1:
                continue
            o = observations[channel]
            current = self.class_state[channel]
            if current == 3:
                self.class_state[channel] = o
                self.persist[channel] = 0
                continue
            if o == current:
                self.persist[channel] = 0
                continue
            if o == self.pending[channel]:
                self.persist[channel] = min(7, self.persist[channel] + 1)
            else:
                self.pending[channel] = o
                self.persist[channel] = 1
            if self.persist[channel] >= threshold:
                self.class_state[channel] = o
                self.persist[channel] = 0

    def pack_class(self):
        if self.class_dirty:
            value = 0
            known = 0
            for channel in range(CHANNELS):
                value |= self.class_state[channel] << 2 * channel
                if self.class_state[channel] != 3 or self.persist[channel]:
                    known |= 1 << channel
            self.class_packed = value
            self.class_known = known
            self.class_dirty = False
        return self.class_packed

    # ------------------------------------------------------------------
    # Backoff engines
    # ------------------------------------------------------------------

    def access_class(self, priority):
        value = self.registers[ADDR_ACCESS_CLASS + 4 * priority]
        low = value & 15
        high = value >> 4 & 15
        slots = value >> 8 & 15
        return low, high, slots or 1

    def engines_edge(self, edge, disabled, request, decision, nav_previous, seed):
        engines = self.engines
        choices = self.choices
        nav_flag = nav_previous
        draw_previous = self.draw_previous
        self.draw_previous = self.draw_mask
        if choices["nav_drop"] == "rise":
            nav_flag = nav_previous & ~self.nav_before
        self.nav_before = nav_previous
        if (request is None and decision is None and seed is None and not self.draw_mask
                and not disabled & self.active_mask and not self.grant_mask & nav_flag):
            return
        applied = 0
        drawing = self.draw_mask & draw_previous
        slot_whole = slot_idle = 0
        if decision is not None:
            slot_whole, slot_idle, _obs = decision
            self.stats["slot_updates"] += 1

        for channel in range(CHANNELS):
            engine = engines[channel]
            bit = 1 << channel
            if disabled & bit:
                if engine.state != IDLE:
                    engine.state = IDLE
                    applied |= bit
                assert request is None or not request[0] & bit or request[1] == OP_START, \
                    "success, failure or cancel to a disabled channel %d at %d" % (channel, edge)
                continue
            if request is not None and request[0] & bit:
                channels, operation, priority = request
                assert operation == OP_START or engine.started, \
                    "success, failure or cancel to an engine never started, channel %d" % channel
                assert not self.enable_changed_near(channel), \
                    "MAC request beside an enable change, channel %d at %d" % (channel, edge)
                if operation == OP_START:
                    if engine.state == IDLE:
                        low, high, slots = self.access_class(priority)
                        engine.state = DEFER
                        engine.started = True
                        engine.priority = priority
                        engine.defer = slots
                        engine.held = False
                        engine.window = max(low, min(engine.window, high))
                        applied |= bit
                        continue
                    if choices["start_blocks"]:
                        applied |= bit
                        continue
                else:
                    low, high, _slots = self.access_class(engine.priority)
                    if operation == OP_SUCCESS:
                        engine.window = low
                    elif operation == OP_FAILURE:
                        engine.window = min(engine.window + 1, high)
                    engine.state = IDLE
                    applied |= bit
                    continue
            if engine.state == GRANT and nav_flag & bit:
                self.nav_defer(engine)
                applied |= bit
                continue
            if decision is not None and engine.state in (DEFER, COUNT, GRANT):
                self.slot_update(engine, bool(slot_idle & bit))
                if engine.state == GRANT and nav_flag & bit:
                    self.nav_defer(engine)
                    self.stats["grants_blocked"] += 1

        self.draw_edge(drawing, applied, seed, nav_flag)
        self.update_masks()

    def update_masks(self):
        active = grant = draw = 0
        for channel, engine in enumerate(self.engines):
            if engine.state != IDLE:
                active |= 1 << channel
                if engine.state == GRANT:
                    grant |= 1 << channel
                elif engine.state == DRAW:
                    draw |= 1 << channel
        self.active_mask = active
        self.grant_mask = grant
        self.draw_mask = draw

    def nav_defer(self, engine):
        # no grant stands while the channel's NAV flag is set
        engine.state = DEFER
        engine.defer = self.access_class(engine.priority)[2]
        engine.count = 0
        engine.held = True

    def draw_edge(self, drawing, applied, seed, nav_flag):
        # draws in channel order, one per edge
        if seed is not None:
            self.lfsr = seed or LFSR_DEFAULT
            return
        candidates = drawing
        if self.choices["draw_preempt"] == "next":
            candidates &= ~applied
        if not candidates:
            return
        channel = (candidates & -candidates).bit_length() - 1
        if applied >> channel & 1:
            return
        engine = self.engines[channel]
        state = self.lfsr
        for _step in range(LFSR_DRAW_STEPS):
            state = lfsr_step(state)
        self.lfsr = state
        engine.count = state & ((1 << engine.window) - 1)
        engine.held = True
        engine.state = GRANT if engine.count == 0 else COUNT
        if engine.state == GRANT and nav_flag >> channel & 1:
            self.nav_defer(engine)
            self.stats["grants_blocked"] += 1
        self.stats["draws"] += 1

    def slot_update(self, engine, idle):
        slots = self.access_class(engine.priority)[2]
        if engine.state == DEFER:
            if not idle:
                engine.defer = slots
                return
            engine.defer -= 1
            if engine.defer == 0:
                if engine.held and engine.count == 0:
                    engine.state = GRANT
                elif engine.held:
                    engine.state = COUNT
                else:
                    engine.state = DRAW
        elif engine.state == COUNT:
            if not idle:
                engine.state = DEFER
                engine.defer = slots
                engine.held = True
                return
            engine.count -= 1
            if engine.count == 0:
                engine.state = GRANT
        elif engine.state == GRANT and not idle:
            engine.state = DEFER
            engine.defer = slots
            engine.count = 0
            engine.held = True

    # ------------------------------------------------------------------
    # Outputs and histories
    # ------------------------------------------------------------------

    def record(self, edge):
        # mac_grant is a port register loading the engines' grant state
        grant = self.grant_port
        self.grant_port = self.grant_mask
        if self.core_in_reset[edge]:
            grant = 0
            self.mac_class = MASK32
        shown = self.grant_changes[-1][1] if self.grant_changes else 0
        if grant != shown or not self.grant_changes:
            self.grant_changes.append((edge, grant))
            if grant & ~shown:
                self.stats["grants"] += bin(grant & ~shown).count("1")
        self.mac_grant = grant
        if not self.class_changes or self.class_changes[-1][1] != self.mac_class:
            self.class_changes.append((edge, self.mac_class))
        histories = self.histories
        histories["now"].set(edge, self.now)
        histories["grant"].set(edge, self.grant_mask)
        histories["nav_busy"].set(edge, self.nav_flags)
        histories["class"].set(edge, self.pack_class())
        histories["mac_class"].set(edge, self.mac_class)
        histories["observation"].set(edge, self.observation)
        histories["status"].set(edge, self.status)
        for name, value in zip(("snap_energy", "snap_mag16", "snap_power16", "snap_mag64",
                                "snap_power64"), self.snap):
            histories[name].set(edge, value)

    # ------------------------------------------------------------------
    # Register reads, from the histories
    # ------------------------------------------------------------------

    def read_value(self, address, edge):
        word = address & 0xFFC
        if word == ADDR_ID:
            return BLOCK_ID
        if word in WRITABLE:
            return self.register_history[word].at(edge)
        if word in CORE_STATUS:
            return self.histories[CORE_STATUS[word][0]].at(edge)
        return 0

    def read_stable(self, address, first, last):
        word = address & 0xFFC
        if word in WRITABLE:
            return self.register_history[word].stable(first, last)
        if word in CORE_STATUS:
            stable = self.histories[CORE_STATUS[word][0]].stable(first, last)
            if word == ADDR_CLASS:
                stable = stable and self.histories["mac_class"].stable(first, last)
            return stable
        return True


def read_mask(address):
    word = address & 0xFFC
    if word in WRITABLE:
        return WRITABLE[word][1]
    if word in CORE_STATUS:
        return CORE_STATUS[word][1]
    return MASK32


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import cases
    sys.exit(cases.main(sys.argv[1:]))
