==========================================
Bromyard-LBT listen-before-talk sensor
==========================================

1 Design
========

Bromyard-LBT senses a 320 MHz span as 16 channels of 20 MHz and decides, for
each channel, when the MAC may transmit. Complex samples of 12 bits per rail
enter on the west edge at up to one sample in three core cycles. A 16-branch
polyphase filter bank and a 16-point FFT split them into 16 channel streams
of 20 Msps. For every channel an energy detector measures the power over
9 µs slots, and two correlators look for the legacy short and long training
fields at lags of 16 and 64 bins. A classifier reduces these to one of three
classes per channel (idle, Wi-Fi, other energy). NAV updates from the
co-located Wi-Fi receiver arrive on the north edge and set per-channel
virtual-carrier-sense records. Sixteen Category-4 backoff engines count idle
slots and grant channels to the MAC slot scheduler on the east edge. An
AXI4-Lite slave on the north edge holds the configuration and returns status.

The block is hardened flat as one level, ``bromyard_lbt``, on ASAP7 at
1.0 GHz in the SS corner (0.63 V, 100 C), with hold also closed at FF.

Every arithmetic rule below is exact. The reference model
(``model/lbt_model.py``) follows it bit for bit and cycle for cycle at the
ports, and the RTL must match the model.

1.1 Conventions
---------------

The following conventions hold throughout.

* Edge *n* is the *n*-th rising edge of ``core_clk``. A register "loads at
  edge *n*" when its new value is visible in the cycle after edge *n*.
* An input port is "sampled at edge *n*" by its port register. Every port
  has a register at the pin with no logic in front of it.
* ``>>`` is an arithmetic shift right of a two's complement value (floor
  division by a power of two). ``hr(v) = (v + 1) >> 1`` halves with
  rounding half up.
* ``sat(v, w)`` clamps *v* to the range of a *w*-bit signed number.
* All widths are in bits. Sums never overflow at the widths given, and the
  model asserts the bounds stated.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, both entering on the north edge.

=========  =============  ==============  ============================================
Clock      Period (func)  Period (shift)  Source
=========  =============  ==============  ============================================
core_clk   1.0 ns         10 ns           chip clock controller
axi_clk    2.0 ns         10 ns           core_clk divided by 2 outside, rising edges aligned
=========  =============  ==============  ============================================

No clock is asynchronous. Every ``axi_clk`` edge coincides with a
``core_clk`` edge, so paths between the clocks are timed as ordinary
synchronous paths with 1.0 ns of setup in each direction. Configuration
levels cross directly. Events from the AXI domain cross as toggles, because
a one-cycle ``axi_clk`` pulse spans two ``core_clk`` cycles and the core
cannot know the divider's phase.

2.2 Resets
----------

Each clock has its own synchronous, active-low reset, ``core_rst_n`` and
``axi_rst_n``. Each is sampled by a port register at the north edge and
distributed through two further register stages, so a change of the pin
reaches the logic three edges after it is sampled. ``core_rst_n`` is held
low for at least three ``core_clk`` edges, and ``axi_rst_n`` for at least
four ``axi_clk`` edges.

After ``core_rst_n`` is released, a clear sequence writes zeros to every
word of the seven SRAMs, 256 cycles with the banks in parallel. The filter
history and FFT delay banks restart from zero as described in 3.1. While the
core domain is in reset or clearing, no core port accepts a transfer: DFE
samples, NAV updates, MAC requests and timebase ticks are ignored, and
``mac_grant`` is 0 and ``mac_class`` is all ones.

Let R0 be the first edge at which ``core_rst_n`` is sampled high after
being low. The core logic leaves reset at edge R0 + 3, the clear sequence
writes SRAM word *a* at edge R0 + 4 + *a* for *a* = 0 to 255 (the 128-word
and 64-word banks take the first of these), and a transfer sampled at edge
R0 + 259 or later is accepted. Let L be the first
edge at which ``core_rst_n`` is sampled low. Transfers sampled from L
onwards are discarded, and from edge L + 3 all core state is in reset,
``mac_grant`` is 0 and ``mac_class`` is all ones.

Let A0 be the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled
high. The AXI ready outputs are low until the logic leaves reset at
``axi_clk`` edge A0 + 3, and the first handshake can complete at A0 + 4.
The AXI logic enters reset three edges after ``axi_rst_n`` is first sampled
low, so after a reset of four edges or more it is in reset by A0 - 1, and no
write or read response is offered at A0 or later.

A reset of the AXI domain alone returns every register to its default,
which disables every channel. A reset of the core domain alone leaves the
registers as written and clears all core state, the NAV records included.
Neither reset alone creates a false event on a toggle crossing (2.3).

2.3 Event crossings
-------------------

An AXI write that requests a core action (timebase load, seed load, status
clear) inverts a toggle register in the AXI domain at the write's handshake
edge H. The core keeps a copy of each toggle and sees an event when the two
differ. While either domain is in reset, the core copy follows the toggle
and no event is raised. A request written from edge L + 1 to edge R0 + 1
has no effect, and one written from R0 + 2 on acts at H + 2 (a timebase
load as in 4.2).

The core acts on an event at edge H + 2. A level (a register value) is
used by the core from edge H + 1. Channel enables are registered once in
the core domain and take effect at edge H + 1 (section 3.4).

2.4 Modes
---------

There are two modes, ``func`` and ``shift``. In ``func`` the scan enable is 0.
In ``shift`` it is 1 and both clocks run at 10 ns. Capture uses the
functional timing.

3 Signal path
=============

3.1 Sample input and front-end run control
------------------------------------------

The front end (sample registers, filter bank and FFT) runs while
``fe_run`` is 1. ``fe_run`` is a register that loads the OR of the 16
core-domain channel enables at every edge. When a channel enable written at
H turns the first channel on, ``fe_run`` is 1 after edge H + 2.

A DFE sample is accepted at edge *t* when ``dfe_valid`` is sampled high at
*t*, the core is ready (2.2), and ``fe_run`` was 1 after edges *t* - 2 and
*t* - 1. Accepted samples are numbered *n* = 0, 1, 2 ... from the first
sample after the front end starts. The front end starts when ``fe_run``
rises. At a start the sample number, the frame position and every valid bit
of the front end return to zero, and the filter history and FFT delay banks
read as zero.

When ``fe_run`` falls, the front-end clock stops. Samples no longer enter,
and a bin that has not entered the back end (3.4) by then is discarded: a
bin enters only if ``fe_run`` was 1 after every edge from the acceptance of
its last sample to its entry.

Samples closer than three cycles apart are outside the contract. The
behaviour is then undefined, and the bench never sends them.

3.2 Polyphase filter bank
-------------------------

Let *x*\ [*n*] be sample *n* (12-bit signed I and Q), with *x*\ [*n*] = 0
for *n* < 0. Sample *n* belongs to branch *b* = *n* mod 16. The filter
output for each sample is, per rail,

    acc[*n*] = sum over *k* = 0 .. TAPS-1 of h[16 *k* + *b*] * x[*n* - 16 *k*]

    y[*n*] = (acc[*n*] + 2048) >> 12

with 16-bit output. TAPS is 3. The RTL and the model support 3 to 5, and 3
was chosen because the projected placed cell count at 3 lies nearest the
planned size (section 13). The coefficients are
Q1.15 and come from a Hamming-windowed sinc with its cut-off at one
channel:

    L = 16 TAPS, c = (L - 1) / 2, for i = 0 .. L-1:

    h[i] = min(32767, floor(32768 * sinc((i - c) / 16) * (0.54 - 0.46 cos(2 pi i / (L - 1))) + 0.5))

where sinc(t) = sin(pi t) / (pi t). ``model/coefficients.py`` prints the
tables and generates ``rtl/lbt_pfb_coefficients.sv`` and the tables below.

.. include:: pfb_coefficients.inc

The largest output magnitude is the largest branch sum of \|h\| times
2048 / 4096, which is 16,977, 19,371 and 21,827 for TAPS = 3, 4 and 5. All
are below
23,170 (32,767 / sqrt 2), which keeps the FFT free of overflow.

3.3 FFT
-------

Frame *m* consists of the filter outputs y[16 *m*] .. y[16 *m* + 15],
indexed *i* = 0 .. 15. The FFT is a radix-2\ :sup:`2` single-path delay
feedback pipeline of four radix-2 stages. Its exact arithmetic, on complex
values with 16-bit rails, is:

Stage 1, span 8, for *i* = 0 .. 7:
  s1[i] = hr(y[i] + y[i+8]), s1[i+8] = hr(y[i] - y[i+8])

Stage 2, span 4, for each half *h* in {0, 8} and *i* = 0 .. 3:
  a = s1[h+i], b = s1[h+i+4], with b replaced by -j b when h = 8;
  s2[h+i] = hr(a + b), s2[h+i+4] = hr(a - b)

Twiddle, for position *p* = 8 k1 + 4 k2 + n3:
  t[p] = s2[p] * W(e) with e = n3 (k1 + 2 k2)

Stage 3, span 2, for each quarter *q* in {0, 4, 8, 12} and *i* = 0, 1:
  s3[q+i] = hr(t[q+i] + t[q+i+2]), s3[q+i+2] = hr(t[q+i] - t[q+i+2])

Stage 4, span 1, for each pair *q* = 0, 2 .. 14:
  a = s3[q], b = s3[q+1], with b replaced by -j b when q mod 4 = 2;
  s4[q] = hr(a + b), s4[q+1] = hr(a - b)

Here -j (r + j s) = s - j r, computed at 17 bits before the halving. The
twiddle product of (a + j b) and W(e) = (c + j d) is

    re = (a c - b d + 8192) >> 14, im = (a d + b c + 8192) >> 14

with the Q1.14 twiddles c = floor(16384 cos(2 pi e / 16) + 0.5) and
d = floor(-16384 sin(2 pi e / 16) + 0.5). The exponents in use are 0, 1,
2, 3, 4, 6 and 9. Exponent 0 is the identity and exponent 4 is -j. Both
are trivial: the multiplier's operands are held and the value passes
through a rotation, which gives the same result as the formula. The
non-trivial twiddles are listed below.

==========  ========  ========
Exponent    c         d
==========  ========  ========
1           15137     -6270
2           11585     -11585
3           6270      -15137
6           -11585    -11585
9           -15137    6270
==========  ========  ========

Position *p* of the output holds bin *k* = bit-reverse\ :sub:`4`\ (*p*), so
the output order is bins 0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7,
15. The result is the DFT divided by 16 with a rounding at each stage.

3.4 Bin timing and channel routing
----------------------------------

Bin *p* (output position) of frame *m* leaves the FFT together with the
processing of sample *n* = 16 *m* + 15 + *p*. It enters the back end at
edge B = t(*n*) + 24, where t(*n*) is the edge at which sample *n* was
accepted. The bins of frame -1 (those that would leave with samples 0 to
14 after a start) are not emitted, so the first bin after a start is
position 0 of frame 0, with sample 15.

Bin *k* belongs to channel *c* = *k* XOR 8, so channel 0 is the lowest
20 MHz of the span. Its lag-64 bank is *p* mod 4, where *p* is the bin's
output position; that makes four consecutive bins use four banks.

The core keeps a registered copy of the channel enables, ``en_core``,
loaded at edge H + 1 after the AXI write at H. A bin is processed by the
back end only if ``en_core`` of its channel is 1 in the cycle before its
entry edge B. The enable travels with the bin, so its energy, SRAM write
and running-sum update happen together or not at all, and a disabled
channel freezes its history and sums.

3.5 Energy detection
--------------------

A processed bin with rails (r, i) adds r\ :sup:`2` + i\ :sup:`2` (32 bits
unsigned) to the 40-bit accumulator of its channel at edge B + 3.

Slots are marked by the slot strobe (4.1). At a strobe at edge S, every
channel's accumulator value after edge S (bins with B + 3 <= S) is judged,
and at edge S + 1 the accumulator restarts: it loads 0, or the power of a
bin whose addition falls on edge S + 1.

The energy of channel *c* in the slot is E = acc >> 8 (32 bits) and the
slot is busy by energy when E > ED_THRESHOLD[*c*]. A slot counts only if it
is whole. A channel's slot is whole when ``en_core`` of the channel was 1
after every edge from the previous strobe S' to S, inclusive of S'. The
slot that ends at the first strobe after a core reset is not whole. Until a
channel has had a whole slot since it was last enabled, its energy counts
as busy and its class is unknown.

3.6 Preamble correlators
------------------------

Two correlators, of lag L = 16 and L = 64, process every processed bin.
For channel *c* each keeps a history of L entries, a pointer ``ptr`` (log2 L
bits), a complex running sum P of lag products (21 bits per rail for lag 16
and 23 for lag 64, signed) and a running sum W of power (20 and 22 bits,
unsigned). For a bin with rails (r, i) of channel *c*:

1. x = (sat(r, 8), sat(i, 8)).
2. Read entry ``ptr`` of the channel's history: the sample x\ :sub:`old`
   and the product p\ :sub:`old` stored L processed bins earlier.
3. p\ :sub:`new` = x times the conjugate of x\ :sub:`old`:
   re = x.re x\ :sub:`old`.re + x.im x\ :sub:`old`.im,
   im = x.im x\ :sub:`old`.re - x.re x\ :sub:`old`.im (17 bits each).
4. P = P + p\ :sub:`new` - p\ :sub:`old`, and
   W = W + \|x\|\ :sup:`2` - \|x\ :sub:`old`\|\ :sup:`2`.
5. Write (x, p\ :sub:`new`) to entry ``ptr`` and advance ``ptr``.
6. M = max(\|P.re\|, \|P.im\|) + (min(\|P.re\|, \|P.im\|) >> 1), and the bin
   detects when 256 M > R\ :sub:`L` W, where R\ :sub:`L` is the 8-bit ratio
   of CORR_RATIO.

All history entries, sums and pointers start at zero after a core reset.
The sums and the detection flag of a bin are updated at edge B + 8 for both
lags, with the ratio as it is after edge B + 4. A channel's detection flag for the slot is set by any bin that
detects with its update at an edge up to S, and restarts at S + 1 (it takes
a detection that falls on S + 1).

The lag-16 history of channels 8 *i* to 8 *i* + 7 lives in
``u_lag16_mem[i]`` at address {c[2:0], ptr}. The lag-64 history of the four
channels of bank *j* lives in ``u_lag64_mem[j]`` at address {c[1:0], ptr}.
An entry holds the product in bits 49:16 (real part above) and the sample in
bits 15:0 (real part above). A lag-64 bin reads its bank at entry and writes
the same address four cycles later, and no multiply sits in front of an
SRAM pin.

3.7 Slot decisions and classification
-------------------------------------

At edge S + 1 the block latches for every channel: the energy decision, the
two detection flags, whether the slot was whole, and whether the channel's
NAV busy flag (5.3) was 1 after any edge from S' + 1 to S. The slot's
observation is:

==============  ==================================================
Observation     Rule
==============  ==================================================
00 idle         not busy by energy
01 Wi-Fi        busy by energy and either detection flag set
10 other        busy by energy and no detection flag set
==============  ==================================================

A slot that is not whole gives no observation. Each channel keeps a class C
(reset and while disabled 11, unknown), a pending observation and a count K
of 3 bits. At edge S + 2, for a whole slot with observation o:

* if C is 11, C becomes o and K becomes 0;
* otherwise, if o equals C, K becomes 0;
* otherwise, if o equals the pending observation, K increases by one,
  saturating at 7; else the pending observation becomes o and K becomes 1;
* then, if o differs from C and K is at least PERSISTENCE, C becomes o and
  K becomes 0.

``mac_class`` bits 2 *c* + 1 .. 2 *c* carry C of channel *c* and load at
edge S + 3. The class of a channel that is disabled becomes 11 at edge
H + 2 after the write that disabled it, and ``mac_class`` shows it from
edge H + 3.

4 Timebase
==========

4.1 Microsecond counter and slot strobe
---------------------------------------

``tick_1us`` is a one-cycle pulse every microsecond. A tick sampled at edge
T is accepted when the core is ready. The 32-bit counter ``now`` increases
by one at edge T + 1 and wraps at 2\ :sup:`32`. A phase counter counts
accepted ticks modulo 9 from zero after reset. The tick that returns it to
zero (the 9th, 18th and so on after reset) raises the slot strobe, which is
high in the cycle after edge S = T + 1.

4.2 Loading the counter
-----------------------

A write to TIMEBASE_LOAD requests a load (2.3). At edge H + 2 the counter
loads the register value, unless a NAV record is valid or an update is
queued or in flight, in which case the load is refused and STATUS bit 1 is
set. An update sampled at H + 1 that is not dropped (5.1) counts as
queued. A load never changes the slot phase. When a tick and a load fall on
the same edge, the counter takes the loaded value and the tick still
advances the slot phase. A load whose edge H + 2 lies from L + 1 to
R0 + 259 has no effect, because the core stops accepting loads at L and the
timebase does not run until the clear has ended.

5 NAV records
=============

5.1 Updates
-----------

An update is accepted at edge E when ``nav_valid`` is sampled high and the
core is ready. It is dropped when bit 15 of the duration is set or the
duration is zero. Otherwise its expiry is X = now + duration (mod
2\ :sup:`32`), with ``now`` as it is after edge E.

Each channel has four records of a 32-bit expiry and a valid bit. Records
0 and 1 serve updates with ``nav_bss`` set, records 2 and 3 the others. An
update writes one record of its class:

1. if a record of the class is invalid, the lower-numbered invalid one is
   written with X;
2. otherwise the record with the earlier expiry (record 0 or 2 on a tie) is
   written with X if X is later than its expiry, and nothing is written
   otherwise.

"X is later than Y" means that the 32-bit difference X - Y, read as signed,
is positive. This is exact for valid records, whose expiries lie within
2\ :sup:`15` µs of ``now``, and it survives the counter's wrap. Invalid
records are never compared. No record ever moves to an earlier expiry.

Updates take effect in acceptance order, each as if the ones before it had
been completed. An update issues its two record reads before the writes of
the two updates ahead of it have reached the SRAM, so those two writes are
forwarded to it, the newer first. A record is active when it is valid and
its expiry is later than ``now``.

5.2 Queue and rate
------------------

Accepted updates that are not dropped enter a 16-entry queue. Each update
needs two record reads and at most one write. The queue absorbs a burst of
16 updates on consecutive edges, and after that the accepted rate is one
update per three cycles on average. An update that arrives while the queue
is full is lost and sets STATUS bit 0. Updates take the record read port
ahead of the expiry scan.

5.3 Expiry scan and busy flag
-----------------------------

After each accepted tick the expiry scan reads all 64 records once, in the
cycles that updates leave free, and judges each against the current value of
``now``. It clears the valid bit of every record that is valid and not
active three edges after its read, unless an update has written that record
from the edge of the read to the edge of the clear. A tick drops the clears
of the reads at T and T + 1, whose records the restarted scan judges again.
The scan ends within the microsecond.

Each channel has a busy flag. An accepted update with a nonzero duration and
bit 15 clear sets its channel's flag at edge E + 1, whether or not the
queue takes it. At the end of each scan the flag of each channel becomes
the OR of its records found active by the scan, its updates queued or in
flight, and any record write to the channel since the scan started. So the
flag clears only when no record is active and no update can still be
missed. An update accepted at the edge where the flags load still sets its
flag. The scan starts at edge T + 2 and reads record *r* of channel *c*
at address *a* = 4 *c* + *r* in ascending order, one read at each edge from
T + 3 on that no update needs, so it reads address *a* at edge T + 3 + *a*
when no update needs the port. An update holds the read port from edge
E + 2 to its second read, which is two edges long when the queue is empty,
and its record write lands four edges after its first read. The flags load
four edges after the last read, at edge T + 70 without updates, and two
edges later for each update that takes the port from T + 3 until the last
read. A tick that arrives before a scan has ended restarts it from record
0 and leaves the flags as they are. A channel is busy by NAV in a slot when
its flag was 1 after any edge of the slot.

5.4 Model check
---------------

The record protocol is model-checked with Rumur (``make model``) in two
models: ``model/nav_protocol.m`` of the messages between the update unit,
the record store and the scan, in which a message that a state does not
expect is an error, and ``model/nav_pipeline.m`` of the update pipeline and
scan cycle by cycle, with the stage timing above. Both check that no record
moves to an earlier expiry, that no accepted update is lost unless the
queue overflowed, that the busy flag is set whenever a record is active or
an update is pending, that invalid records are never compared, and that
nothing deadlocks. The pipeline model also checks that the active expiries
equal those of the updates applied one at a time in acceptance order.

Both models hold one class of one channel, with every time kept as an
offset from ``now`` modulo 8, and fold all other traffic into one kind of
competing read. They leave out the 16-entry queue (the pipeline model holds
one queued update), the rate of one update per three cycles, the length of
the scan, a tick that restarts a scan, dropped updates, STATUS, reset and
the clear sequence, and the path from the busy flag to the grant.

6 Backoff engines
=================

6.1 Requests
------------

A MAC request is sampled at edge R when ``mac_req_valid`` is high and the
core is ready, and acts on the engines of every channel set in
``mac_req[15:0]`` at edge R + 2.

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
15:0       channels      engines addressed
17:16      operation     0 start, 1 success, 2 failure, 3 cancel
19:18      class         channel access priority class p for a start (0 to 3)
31:20      reserved      ignored
=========  ============  ====================================================

6.2 Engine
----------

Each engine holds a state (idle, defer, count, draw, grant), its priority
class p, a window exponent k (4 bits, 0 after reset), a defer count d, a
backoff count N (15 bits) and whether N is held. The class's ACCESS_CLASS
register gives kmin, kmax and the defer slots m (taken as 1 when 0). The
contention window is 2\ :sup:`k` - 1.

An idle slot for an engine is a whole slot that is not busy by energy and
not busy by NAV. At edge S + 2 every engine updates with its slot:

=========  ====================================  =====================================
State      Idle slot                             Busy slot (or not whole)
=========  ====================================  =====================================
idle       no change                             no change
defer      d - 1; at 0: grant if N is held and   d = m
           0, count if held and nonzero, else
           draw
count      N - 1; at 0: grant                    defer with d = m, N held
draw       no change                             no change
grant      no change                             defer with d = m, N = 0 held
=========  ====================================  =====================================

Requests act at edge R + 2: a start moves an idle engine of an enabled
channel to defer with d = m, the class p, N not held, and k clamped into
[kmin, kmax] (kmin where kmin exceeds kmax); it is ignored in any other
state. Success sets k = kmin, failure sets k = min(k + 1, kmax), and cancel
keeps k. All three return the engine to idle.

No grant stands while a channel's NAV busy flag is 1. At an edge where the
flag is 1 (as loaded at the edge before) and the engine is in grant or a
slot update or draw would put it there, it moves to defer with d = m and
N = 0 held instead. A flag set at E + 1 therefore drops the grant at
E + 2. While a channel is disabled its engine is idle (from edge H + 2) and
every request to it is ignored, so its window is unchanged.

Where several of these fall on one edge for one engine, the first that
applies wins: disable, then MAC request, then the NAV flag, then the slot
update, then a draw.

6.3 Draws
---------

One 32-bit LFSR serves every draw. One step is

    f = s[31] XOR s[21] XOR s[1] XOR s[0], s = {s[30:0], f}

which is the polynomial x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1.
A draw advances the LFSR by 32 steps, so that colliding nodes draw fresh
bits, and takes N = s & (2\ :sup:`k` - 1) from the advanced state. The
LFSR starts at the LFSR_SEED default after a core reset, and a write to
LFSR_SEED loads it at H + 2 (a value of 0 loads the default instead). A
draw that falls on that edge waits one cycle.

Engines in the draw state are served in channel order, one per edge,
starting at edge S + 4. At each edge the lowest engine that was in the draw
state both before that edge and before the previous one draws. At its draw an engine's N is held, and it moves to
grant when N is 0 and to count otherwise. When the lowest waiting engine is
disabled or takes a success, failure or cancel on an edge, or a seed loads,
that edge draws nothing and the LFSR does not step. A draw that the NAV flag
turns into a defer still steps the LFSR.

6.4 Grant
---------

The grant state of engine *c* is set at S + 2 (count reaching 0, or a
defer ending with N held at 0) or at the draw edge, and cleared at edge
R + 2 of a success, failure or cancel, at E + 2 of a NAV update, at S + 2
of a busy slot, and at H + 2 of a disable. It is never set while the
channel's NAV busy flag is 1. ``mac_grant[c]`` is a port register that
loads the grant state at every edge, one edge later, and has no other load.
The time from a NAV update to the grant drop at the port is therefore 3
cycles, against a limit of 6. After a core reset ``mac_grant`` is 0 from
edge L + 3.

7 Memories
==========

The seven SRAMs are the kit's fake macros behind wrappers. Their outputs
are registered before any arithmetic and their inputs come from registers.

=================  ==================  =====  ============================================
Instance           Macro               Count  Contents
=================  ==================  =====  ============================================
u_lag16_mem[0:1]   fakeregfile_128x64  2      lag-16 entries of channels 8i to 8i+7
u_lag64_mem[0:3]   fakeram_256x64      4      lag-64 entries of four channels each
u_nav_mem          fakeregfile_64x64   1      record expiry (31:0) at {c, record}
=================  ==================  =====  ============================================

For IR analysis the macros draw 1.5 mW (1R1W) and 2.0 mW (256x64). Their
views are typical only, so timing derates them by 10%, and every figure
that rests on them is an estimate.

8 Floorplan
===========

The outline is a 3:2 rectangle, wider than tall. Its core area is set so
that the synthesized cell area, with every flop counted at the area of the
scan flop SDFHx1_ASAP7_75t_L, plus the seven macros fills 54% of it. The
outline was computed from the trial netlist of run 7 and is fixed at RTL freeze
(section 12).

For the trial netlist of run 7 (``runs/README.rst``) the cells with every
flop at scan-flop area take 8,431.9 um2 and the seven SRAMs 3,604.8 um2, so
54% needs a core of 22,290 um2. The die keeps a margin of 2.16 um on every
side, a multiple of the 0.27 um row height, and the core holds a whole
number of rows. That gives a die of 188.325 x 125.550 um (3:2) and a core
of 183.978 x 121.230 um, at 53.97%. The SRAMs are 92 um wide in all, which
leaves a pin-access channel of 12.84 um on the west side of each.

The SRAMs sit in one row along the south edge, from west to east
``u_lag16_mem[0]``, ``u_lag16_mem[1]``, ``u_lag64_mem[0]`` to
``u_lag64_mem[3]`` and ``u_nav_mem``. Every macro pin is on one edge on M4,
so each macro is turned to face a pin-access channel on its west side and
has a halo on the others.

The logic follows the data flow from west to east. The filter and FFT sit
in the west third beside the DFE pins, the energy detector and correlators
in the middle above the lag banks, and the classifier, backoff engines and
MAC port registers along the east edge. The NAV decoder sits in the north
east, near the NAV pins and above its SRAM at the east end of the macro
row, and the AXI registers in the middle of the north edge.

The following table gives the pin sides.

=====  ====================================================================
Edge   Ports
=====  ====================================================================
West   dfe_valid, dfe_i, dfe_q
East   mac_req_valid, mac_req, mac_grant, mac_class
North  clocks, resets, tick_1us, nav_*, s_axi_*, scan_*
South  none (macro row)
=====  ====================================================================

Signals route on M2 to M7. M8 and M9 carry power only.

8.1 Spare cells
---------------

Spare cells let a later change be made in metal alone. They stand in
groups at the centre of each square of a 12 x 5 grid over the logic area,
which is the core above the SRAM row and its halo (183.978 x 77.07 um from
y = 46.32 um). A square measures 15.33 x 15.41 um, so any point of the
logic area away from its edge has four groups within 15.4 um (Manhattan).
None stands over or beside an SRAM, its pins or its channel, and the north
row of squares covers the AXI registers. The following table lists a
group.

==========  =====================  =========  ======
Kind        Cell                   Per group  Total
==========  =====================  =========  ======
NAND2       NAND2x1_ASAP7_75t_L    1          60
NOR2        NOR2x1_ASAP7_75t_L     1          60
AOI21       AOI21x1_ASAP7_75t_L    1          60
OAI21       OAI21x1_ASAP7_75t_L    1          60
XOR2        XOR2x1_ASAP7_75t_L     1          60
Inverter    INVx1_ASAP7_75t_L      1          60
Buffer      BUFx2_ASAP7_75t_L      2          120
Scan flop   SDFHx1_ASAP7_75t_L     1          60
Tie         TIELOx1_ASAP7_75t_L    1          60
==========  =====================  =========  ======

The 600 cells are about 0.9% of the placed cells. The count follows from a
change of the size of the first metal-only change (two flops, their set and
clear logic, one read-data bit and the ID byte). Its logic falls in two
places, the AXI registers and the core status bits, and each needs one flop,
about ten gates and hold delay for the two new shift links of its flop. The
four groups within 15.4 um of a place hold four flops, 28 gates and eight
buffers, so each half of such a change is built within 15 um, where the
wire adds about 6 ps at SS. The two buffers of a group give one hold delay
for each shift link of its flop. Every spare is LVT, the flavour of the
cells on repaired paths, because the paths that such a change makes run
between AXI and core status registers with most of a cycle to spare.

Every input of a group is tied low through its own TIELOx1, and every output
is open. The scan flop has its clock, data, scan input and scan enable
tied, so that neither the tree builder nor the chain stitching sees it. The
gates and the tie cell carry dont_touch, so that no repair resizes, moves or
removes them. The flop does not, because the tree builder stops on a
dont_touch flop. The gates are placed after global placement and the flops
after scan stitching, both ahead of the timing repairs, so that the repairs,
the clock tree and legalization work around them. Spare instances are named
``spare_cCC_rRR_KIND`` by column and row. The chain, clock-gating and scan
shift checks leave out a spare flop by that name until it is stitched into a
chain or clocked, and the floorplan check fails where a square of the grid
lacks a whole group.

9 Clock tree, gating, scan and threshold voltage
================================================

Clock gates come in two levels. Unit and channel-bank gates
(``lbt_clock_gate`` around the kit's ICG cell) sit near the root of their
branch. The front-end and channel-bank gates take their enable from a
register beside the gate. The unit gates of the backoff engines, the
classifier's decision registers, the NAV update queue and the AXI
configuration registers take the unit's own load conditions, so that their
branches stop while the unit holds its state. Register-group gates beneath
them are inferred in synthesis from the pipeline valids. The test enable of
every gate is ``scan_en``. At least 90% of flops are behind a gate.

Synthesis infers a register-group gate only for four or more flops that
share one enable, and never for a register whose synchronous reset
overrides its enable. Reset is therefore written inside the load condition.
Port registers are the exception: they load in every cycle, so that no
port register sits under a gate whose enable comes from its own pin.

The SRAM clock pins are joined to the register tree after clock tree
synthesis rather than to a separate macro tree. The ``axi_clk`` tree is
balanced to the ``core_clk`` tree. The port registers on each edge sit on
branches of equal depth, so that their clock arrivals lie within 30 ps of
the mean.

Scan replaces every flop with SDFHx1_ASAP7_75t_L, which has only QN, so
chains invert. The 24 chains never mix clocks, are stitched by location and
hold at most 450 flops each, a margin below the limit of 500.

LVT is the default for every cell, flops and clock buffers included. SLVT
is used only where placed timing needs it, at most 25% of cells.

10 Power
========

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps only where M6
must reach M8, and an M8 and M9 mesh with the block pins on M9. The macros'
M4 supply pins are joined by M5 straps over them. Static IR drop is at most
3% per rail, which this level takes as its own share of the chip budget.

Standard-cell power at TT, from bench activity, must meet two ratios
against the full load (workload run): idle (armed, all channels disabled)
at most 15%, and 4 of 16 channels enabled (quarter run) at most 70%. The
front end cannot follow individual channel enables and is about 60% of the
multiplier work at full load, so the quarter ratio is the tightest budget.

11 Verification
===============

The reference model ``model/lbt_model.py`` gives, for every bench run, the
stimulus and the expected port behaviour cycle by cycle, and writes them to
``tests/cases/``. The self-checking testbench ``tb/bromyard_lbt_tb.sv``
drives the stimulus, compares ``mac_grant`` and ``mac_class`` in every
cycle and AXI read data on every read, and prints the throughput and the
longest NAV-to-grant-drop time in the workload run. It also checks the AXI
protocol at the ports, with BREADY or RREADY held low for one to three
cycles on every third response, and the handshake edges of interface
section 3.1.
The runs and what each covers are listed in ``tests/cases/README.rst``.

12 RTL freeze
=============

The RTL is frozen at the RTL of commit 16ec400 (``rtl/`` and the file list
in ``design.json``), the netlist of run 7. From here on an RTL change needs
a reason from a report, a review finding or a failing test, and the change
and its reason go into the run records.

Two changes were made after the freeze, both for run 12. The unit clock
gates of section 9 and the resets inside load conditions bring idle power
under its target (run 10 read 19.2% against 15% at TT), with the findings
of their review (cases G1 to G5 of the design review). The prefix adder
keeps its combined group generates (``(* keep *)``), because mapping had
folded the 40-bit accumulator adder into a carry chain of 25 cells, which
missed SS setup by 15.4 ps after routing in run 10. The record of run 12
gives both reasons with their reports.

The outline that section 8 derives from the netlist of run 7, with every
flop at scan-flop area, is fixed from here on:

=====  ==================  ==================  ===============
Area   Width (um)          Height (um)         Area (um2)
=====  ==================  ==================  ===============
Die    188.325             125.550             23,644.2
Core   183.978             121.230             22,303.7
=====  ==================  ==================  ===============

The core is 2.16 um inside the die on every side and holds 449 rows of
0.27 um; the cells with every flop at scan-flop area and the seven SRAMs
fill 53.97% of it. The floorplan stage sets this outline rather than
deriving it from the netlist again, and the floorplan check
(``scripts/check_floorplan.py``) fails on a floorplan whose die or core
differs from this table by 0.5 nm or more.

13 Size
=======

The plan estimated about 52,000 placed cells. The first synthesis, at TAPS
= 4, gave 61,693 cells with 10,102 flops, and the filter bank alone shrinks
by about 3,100 cells at TAPS = 3 and grows by as much at TAPS = 5. Scan
replaces flops in place, and the clock tree, timing repair and about 5,000
hold buffers add cells, so the placed count at every TAPS lies above the
estimate. TAPS = 3 comes nearest, and the planned size is corrected to the
count that the placed netlist gives (runs/).

