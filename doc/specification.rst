.. ============================================================================
.. specification.rst
.. Hydrangea-ACQ design specification
.. ============================================================================

==============================
Hydrangea-ACQ specification
==============================

1. Design
=========

Hydrangea-ACQ is the blind acquisition engine of a full-band-capture cable
modem chip. It watches the lock status of 32 Annex B 256-QAM channels at
5.36 Msym/s, captures a block of 512 T/2 samples of each unlocked channel into
a lane buffer, trains a 16-tap T/2-spaced equalizer blindly on the block over
a sweep of carrier frequency bins, and hands the best taps and the carrier
frequency to the demodulator bank in a result frame.

The block is built in IHP SG13G2 as one hard macro, ``hydrangea_acq``, which
holds four copies of the hard partition ``acq_partition`` (``u_part0`` to
``u_part3``) and the top's own logic. Each partition holds L = 2 lanes, and
each lane has its own pair of 512x32 lane-buffer SRAMs and its own complex
multiply-accumulate.

The following table lists the two levels.

========= ============== ========= ==================================================
Level     Module         Instances Content
========= ============== ========= ==================================================
top       hydrangea_acq  1         capture, scheduler, context banks, convergence
                                   check, AHB-Lite slave, reset synchronizers
partition acq_partition  u_part0   L lanes, capture write path, context port
                         to        arbiter, root clock gate, partition reset
                         u_part3
========= ============== ========= ==================================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The two functional clocks are asynchronous to each other.

===== ======= ================================ ===================================
Clock Port    Period                           Domain
===== ======= ================================ ===================================
clk   clk     7.773 ns (128.65 MHz, 24 x 5.36  everything but the AHB-Lite slave
              Msym/s)
hclk  hclk    10.0 ns                          AHB-Lite slave and register file
===== ======= ================================ ===================================

One symbol of a channel lasts exactly 24 clk cycles, and one T/2 sample 12
cycles on average.

2.2 Modes
---------

Two modes are timed.

===== ===================== ========== ========= ==================================
Mode  Clock periods         scan_en    test_mode Timed paths
===== ===================== ========== ========= ==================================
func  clk 7.773, hclk 10.0  0          0         all functional paths
shift both 40.0, in phase   1          1         scan chains only
===== ===================== ========== ========= ==================================

Setup uncertainty is 3% of each period (0.233, 0.300 and 1.200 ns) and hold
uncertainty 0.05 ns. Derates are 5% early and late on cells and nets at every
corner.

2.3 Resets
----------

Each domain has its own active-low reset. rst_n is asserted asynchronously and
released through a two-flop synchronizer at the top (``acq_reset_sync``);
test_mode bypasses the synchronizer. rst_n must stay asserted for at least 3
clk cycles (23.3 ns). A shorter pulse can end the engine reset while the hclk
side still holds a configuration or status request that the clk side had
answered before the reset, and the clk side then answers it a second time. hresetn is released synchronously to hclk
by the fabric, as the AHB protocol requires, so the hclk domain uses it
directly, and recovery and removal are timed against hclk.

Each partition resets from a register clocked by its ungated clock pin, which
rst_n clears asynchronously and which loads 1 on the first clock edge after
rst_n is released. test_mode bypasses this register, and the register is not
in a scan chain. The partition's root clock gate and both lane clock gates are
enabled while the partition reset is active and for 4 cycles after, so that
no flop depends on a gated edge to reset. The partition raises sts_ready once
that wake-up time has ended.

The following table gives what a reset of one domain alone does.

=========== ===================================================================
Reset       Effect
=========== ===================================================================
rst_n alone Every lane stops and every lane buffer is emptied. res_valid falls
            at once, and a frame in flight is cut without res_last. The channel
            table returns to LOCKED for every channel, then follows
            dmd_unlocked. The context banks keep stale contents, which are never
            read, since every channel starts from a fresh context. The engine's
            configuration copy becomes invalid, and the engine starts no lane
            until a configuration transfer has completed. After its release the
            clk side requests that transfer, which carries the configuration
            last committed by software. The cycle counter restarts at 0.
            Samples that arrive during reset are dropped.
hresetn     The register file returns to its defaults and STATUS.COMMITTED
alone       falls. The engine keeps the configuration that it last accepted and
            keeps running. The committed copy, which is the source of every
            transfer, is not reset, but is marked invalid, so a recovery
            transfer after a later rst_n waits for the next commit.
=========== ===================================================================

No port accepts a transfer while the logic behind it is in reset. During
hresetn ahb_hreadyout is 1 and ahb_hresp is OKAY, as the AHB protocol requires,
and the slave takes a transfer in the first cycle after hresetn is released.
During rst_n res_valid is 0 and samples are ignored.

3. Capture
==========

3.1 Samples
-----------

The channelizer delivers up to three samples per cycle on three slots, each
with its own channel number and valid bit, with no back-pressure. It never
delivers two samples of one channel in one cycle, and each channel delivers one
T/2 sample every 12 cycles on average.

Each 16-bit I and Q value is normalized to 10 bits by the channel's shift
``SHIFT[c]`` (0 to 15) with rounding and saturation::

    n = (x + r) >>> sh,    r = 2^(sh-1) if sh > 0, else 0
    x10 = min(max(n, -512), 511)

where ``>>>`` is an arithmetic shift (floor). A block uses the shift that was
in the engine's configuration when its first sample was taken, for all of its
512 samples.

3.2 Block boundaries and timestamps
-----------------------------------

``acq_capture`` keeps a sample-parity bit for each channel, which rst_n
clears and every valid sample of the channel toggles. A block starts only on a
sample whose parity is 0 (even), so stored taps stay aligned to the T/2 grid
from one visit to the next. A 32-bit cycle counter is cleared by rst_n and
counts one a clk cycle, so that a sample taken by the port registers at the
third rising clk edge after rst_n rises, the first edge after the two of the
reset synchronizer (section 2.3), has timestamp 0. A block's timestamp is the
counter value sampled by the port registers together with the block's first
sample. A block is 512 consecutive samples of one channel.

3.3 Capture pipeline
--------------------

The capture pipeline has a fixed depth, counted in clk edges from the port.

==== =============================================================================
Edge Stage
==== =============================================================================
1    port registers, timestamp counter sampled
2    normalization and channel-to-lane lookup, in parallel
3    broadcast registers drive cap_data and the per-partition cap_sel
4    partition input registers
5    SRAM write edge, with data and address from the partition input registers
     through the lane's slot select
==== =============================================================================

A sample is written 5 cycles after the port, inside the 7-cycle limit. The two
spare cycles are kept for a retiming stage in the corridors. The broadcast
registers load only on a lookup hit, so capture traffic follows the number of
capturing lanes.

4. Scheduling
=============

4.1 Channel states
------------------

``acq_scheduler`` samples dmd_unlocked every cycle (a 1 marks an unlocked
channel) and keeps a state for each of the 32 channels.

======= ==== ===================================================================
State   Code Meaning
======= ==== ===================================================================
LOCKED  0    status bit 0; no work
FRESH   1    unlocked, no context yet; the next visit initializes the record
ACTIVE  2    unlocked, record valid, sweep in progress
JUDGING 3    a sweep has ended and acq_converge is judging its best metric
PENDING 4    a result frame is queued or being sent
HANDED  5    the frame was accepted; waits for the status bit to fall or for
             the time-out
======= ==== ===================================================================

The transitions are:

* LOCKED to FRESH when the status bit rises. A bit that falls and rises again
  in HANDED takes the channel through LOCKED to FRESH.
* FRESH or ACTIVE to LOCKED when the status bit falls. A visit or capture in
  progress is dropped at its block boundary, and no frame is sent.
* FRESH to ACTIVE at the end of the channel's first visit.
* ACTIVE to JUDGING at the end of a visit whose sweep has ended.
* JUDGING to PENDING when the best metric is below THRESHOLD, otherwise back
  to ACTIVE (the sweep restarts). On PENDING, a block of the channel that was
  already captured or is being captured is discarded and its buffer freed.
* PENDING to HANDED when res_last of its frame is accepted. A status change
  during PENDING is remembered: if the bit rose again during PENDING (it fell
  and rose), the channel goes to FRESH instead, and if the bit is 0 when the
  frame is accepted, it goes to LOCKED. No lane is assigned during JUDGING or
  PENDING.
* HANDED to FRESH when the time-out runs out with the bit still 1, and to
  LOCKED when the bit falls. A channel enters HANDED at the clk edge after the
  one that takes res_last of its frame, and its time-out ends exactly
  TIMEOUT x 4096 cycles after that entry (one cycle for TIMEOUT 0). Each
  channel counts its own time-out, so hand-offs of other channels do not
  shorten it. The time-out is the TIMEOUT that the engine holds in the
  channel's last PENDING cycle, and a later commit applies to later
  hand-offs only.
* A change of the status bit during JUDGING is applied after the verdict. The
  channel goes to LOCKED if the bit is 0 and to FRESH if it fell and rose, and
  no frame is sent.
* A visit that was dropped because its bit fell is stale. Its end of visit
  clears the lock but never moves a new FRESH episode of the channel to
  ACTIVE. A capture of a LOCKED channel is dropped at its block end.

4.2 Context lock
----------------

Each channel has a context lock. The scheduler sets it when it issues a TRAIN
command for the channel, fresh or not, and clears it when acq_context reports
the end of that visit, which happens only after the visit's last store is
written. At the end of a sweep the lock stays set until acq_converge has judged
the result. The scheduler issues TRAIN only for a channel whose lock is clear,
so a load request never waits for a lock inside a context port or a bank. A
capture of a locked channel goes ahead. Only the first visit after a channel
becomes FRESH initializes the record (cmd_fresh = 1).

4.3 Lane assignment
-------------------

Lanes are numbered g = 2p + l for lane l of partition p. The scheduler fills
lanes in the order u_part1, u_part2, u_part0, u_part3, lane 0 before lane 1
in each, so light loads stay next to the top region. Each lane has two
buffers and captures one block at a time. A lane has a free buffer when it
neither captures nor holds a captured block that waits for TRAIN or DROP, so a
lane in a visit can capture into its other buffer. A channel in FRESH or
ACTIVE with no capture pending is eligible for a capture; eligible channels
are served round-robin by channel number, and each gets the first lane in
fill order that has a free buffer. A channel has at most one capture pending.
When a lane is idle, holds a full buffer, and the buffer's channel has a clear
lock, the scheduler issues TRAIN. Nothing is assigned while the engine's
configuration is invalid or CTRL.ENABLE is 0; visits in progress then
complete.

4.4 Partition enable
--------------------

part_enable of a partition comes straight from a flop in the scheduler. It
rises when a lane of the partition is given work. A command is sent no earlier
than two cycles after part_enable has risen and only while sts_ready is 1. The
scheduler drops part_enable only when none of its lanes has work and the
partition reports sts_quiet with no context request pending.

5. Lane
=======

5.1 Visit
---------

A visit of a channel to a lane loads the configuration words and the channel's
record (or initializes the record if cmd_fresh is 1), trains one pass of 249
symbols over the block at the channel's current bin, updates the record, stores
it, and sends an end-of-visit request behind the stores. Loads, stores and the
end request travel in order on the partition's ``ctx_`` port.

A fresh record holds tap 8 = (4096, 0) and every other tap 0, in both the
current and the best tap set, bin 0, pass 0 and best metric 0xFFFF.

At a visit's start, if bin = 0 and pass = 0 the sweep is starting, and the
best metric is set to 0xFFFF. The error is CMA for passes 0 to CMA_PASSES - 1
of each bin and MMA after that.

At the end of the pass, if the pass metric is below the best metric, the best
tap set becomes the current tap set, and the best metric, best bin, best
frequency and best timestamp are taken from this pass. Then pass is advanced;
if it reaches or passes PASSES, pass returns to 0 and bin is advanced. If bin
then reaches or passes BIN_COUNT, the sweep has ended: bin returns to 0 and the
end request carries sweep_done = 1. A range shortened below a channel's bin
thus ends that channel's sweep once the passes of its current bin are done.

PASSES and CMA_PASSES are set by software. While the taps still converge, a
wrong bin can give a lower metric than the carrier's bin, most often a later
bin that was trained with better taps, so a sweep can name a wrong bin. The
best metric of such a sweep is a wrong bin's, which a THRESHOLD set as section
7 describes rejects, and the next sweep starts from the taps already trained.
Too few passes a bin therefore delay the hand-off. The table gives the engine
model's trials of one unlocked channel, from the model passes run record:
256-QAM at 30 dB SNR with the echoes of the model convergence run, a random
carrier phase, five bins 600 to 1500 units apart with the carrier on one of
them, and the default steps and radii.

========== ====== ========================= ====================================
CMA_PASSES PASSES First sweep names the     Frame of the carrier's bin within
                  carrier's bin             10,000,000 cycles at THRESHOLD 4200
========== ====== ========================= ====================================
1          1      37 of 96                  16 of 96
1          3      40 of 96                  96 of 96
2          8      59 of 96                  96 of 96
2          15     76 of 96                  96 of 96
========== ====== ========================= ====================================

Under these conditions one CMA and two MMA passes a bin suffice for the
hand-off, and the default of one pass does not. No trial sent a frame of a
wrong bin. The first frame came after a median of 2.35 million cycles (18 ms)
at one CMA and two MMA passes a bin, and of 2.71 million cycles (21 ms) at two
CMA and 13 MMA passes.

5.2 Lane schedule
-----------------

A lane trains on one symbol every 48 cycles. ``acq_cmac`` holds four 14x10
signed multipliers in a carry-save stage and a final adder with the
accumulator. A result issued at cycle t is forwarded as an operand for an issue
at cycle t + 3. The schedule of one symbol, counted from its first issue:

=========== ============================================== =====================
Issue cycle Operation                                      Operand ready
=========== ============================================== =====================
0 to 15     filter, y = sum of w(k) x(k)                   taps of the previous
                                                           symbol
18          derotate, z = y e^(-j theta)                   y at 18
21          per-rail squares of z                          z at 21
24          CMA or MMA error e                             24
27          rotate error back, e' = e e^(+j theta)         27
30 to 45    tap update, w(k) = w(k) - mu e' conj(x(k))     e' at 30
=========== ============================================== =====================

Tap k is written at cycle 33 + k and read by the next symbol at cycle 48 + k,
so every update completes before the filtering that reads it, with two cycles
spare. A fourth pipeline stage in acq_cmac would break this schedule. The
delay line is primed at the start of a pass by back-to-back buffer reads.
Statistics, NCO and sequencing run beside the multiplier and use no issue
slot. The lane pulses sts_trained once for each tap update.

5.3 Arithmetic
--------------

This section is the bit-exact definition that the reference model and the RTL
both follow. All values are two's complement integers.

* ``sat(v, n)`` limits v to [-2^(n-1), 2^(n-1) - 1].
* ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for s > 0, and v for s = 0
  (rounding half up, floor shift).
* ``s[i]``, i = 0 to 511, are the block's samples (10-bit I and Q).
* Symbols m = 0 to 248 use the window x(k) = s[2m + k], k = 0 to 15.

Frequency and phase. The bin frequency is
``f = (BIN_FIRST + bin * BIN_STEP) mod 2^16``, read as a signed 16-bit value in
units of 2^-24 turns per clk cycle. With T0 the block's timestamp, the phase of
symbol m is::

    phase(m) = (f * T0 + m * 24 * f) mod 2^24

so the carrier phase is referenced to the absolute cycle count and stays
continuous from one visit to the next. The table index is p = phase(m)[23:14].

Sine table. ``T[j] = round(511 * sin(2 pi j / 1024))`` for j = 0 to 256, rounded
to the nearest integer. With p = 256q + r:

=== ============= =============
q   sin(p)        cos(p)
=== ============= =============
0   T[r]          T[256 - r]
1   T[256 - r]    -T[r]
2   -T[r]         -T[256 - r]
3   -T[256 - r]   T[r]
=== ============= =============

Filter. With taps w(k) = wi + j wq of 14 bits::

    ai = sum over k of (wi(k) * xi(k) - wq(k) * xq(k))
    aq = sum over k of (wi(k) * xq(k) + wq(k) * xi(k))
    yi = sat(rnd(ai, 12), 14),  yq = sat(rnd(aq, 12), 14)

Derotation, with c = cos(p) and s = sin(p)::

    zi = sat(rnd(yi * c + yq * s, 9), 14)
    zq = sat(rnd(yq * c - yi * s, 9), 14)

Squares::

    pi = zi * sat(zi, 10),  pq = zq * sat(zq, 10)

CMA error (R2 = CMA_R2)::

    d  = pi + pq - R2
    db = sat(rnd(d, 10), 10)
    ei = sat(rnd(zi * db, 8), 14),  eq = sat(rnd(zq * db, 8), 14)

MMA error (R2m = MMA_R2), per rail::

    dbi = sat(rnd(pi - R2m, 10), 10),  dbq = sat(rnd(pq - R2m, 10), 10)
    ei = sat(rnd(zi * dbi, 8), 14),  eq = sat(rnd(zq * dbq, 8), 14)

Rotation back::

    ri = sat(rnd(ei * c - eq * s, 9), 14)
    rq = sat(rnd(eq * c + ei * s, 9), 14)

Tap update, with mu = MU_CMA or MU_MMA for the pass's error::

    wi(k) = sat(wi(k) - rnd(ri * xi(k) + rq * xq(k), mu), 14)
    wq(k) = sat(wq(k) - rnd(rq * xi(k) - ri * xq(k), mu), 14)

Every symbol's filter uses the taps as updated by the previous symbol.

Statistics. For each symbol the dispersion ``|pi - R2m| + |pq - R2m|`` is added
to a 30-bit accumulator that saturates at 2^30 - 1 and starts at 0 with each
pass. The pass metric is ``min(acc >>> 12, 65535)``. A lower metric is better.

6. Context and configuration
============================

6.1 Context banks
-----------------

Channel c's record lives in bank c mod 4 at words 32 (c div 4) to
32 (c div 4) + 31. Each bank is one 256x64 SRAM with its own controller. A tap
word holds two taps, each packed as {q[13:0], i[13:0]}.

==== ==============================================================================
Word Content
==== ==============================================================================
0-7  current taps: word n holds tap 2n in bits [27:0] and tap 2n+1 in [55:28]
8-15 best taps, packed alike
16   [6:0] bin, [11:8] pass, [22:16] best bin, [47:32] best frequency
17   [15:0] best metric, [31:16] metric of the last pass
18   [31:0] timestamp of the best block, [32] its sample parity
19   [31:0] timestamp of the last trained block
==== ==============================================================================

Words 20 to 31 are unused. Bits outside the fields are ignored when a record
is loaded and written as 0 when it is stored. The sample parity in word 18 is
always 0, since blocks start only on even samples.

6.2 Context port
----------------

Each partition has one ``ctx_`` port. A request carries an operation (READ, WRITE
or END), the lane, an 11-bit address and 64-bit write data. Address bit 10
selects the configuration region (word in bits [4:0]); otherwise bits [9:5]
are the channel and [4:0] the word. acq_context handles each partition's
requests strictly in order, and returns the read responses of one partition in
the order of its requests, tagged with the lane. A lane may have several reads
outstanding. An END request carries sweep_done in write-data bit 0; acq_context
reports it to the scheduler once every earlier write of that partition is in
its bank. The four partition ports and acq_converge are arbitrated per bank,
round-robin.

6.3 Configuration region
------------------------

The configuration region holds the engine's copy of the committed
configuration, which lanes read at the start of every visit. Configuration
that software commits while lanes train takes effect at each lane's next visit.

==== ==============================================================================
Word Content
==== ==============================================================================
0    [4:0] MU_CMA, [12:8] MU_MMA, [19:16] PASSES, [23:20] CMA_PASSES,
     [30:24] BIN_COUNT
1    [19:0] CMA_R2, [51:32] MMA_R2
2    [15:0] BIN_FIRST, [31:16] BIN_STEP
==== ==============================================================================

A lane reads words 0, 1 and 2 as three requests, in that order, at the start
of every visit, fresh or not. A configuration read passes two stages in
acq_context, and the word is sampled from the engine's copy at the edge at
which it leaves the second stage for the response register. acq_context keeps
one window flag for each of the 8 lanes. A lane's flag is set at the edge at
which its word 0 enters the second stage, one edge before that word is
sampled, and cleared at the edge at which its word 2 enters the second stage.
The engine's copy loads at an edge only if no flag was set in the cycle before
it (section 6.4), so it holds still from the edge that samples word 0 to the
edge that samples word 2. Every visit therefore reads exactly one commit: the
last one loaded before the edge that samples its word 0. A commit takes effect
at each lane's first visit whose word 0 is sampled after the load. A lane that
starts a visit while another lane holds the load reads the previous commit,
and the new one at its following visit.

The three reads pass the partition's round-robin arbiter and acq_context's
queue for the partition, which takes one request every two cycles. A window
lasts 4 cycles when the lane's partition has no other traffic, 8 when the
other lane's requests alternate with its reads, and at most 16, since each of
the two requests that can come between them waits at most 4 cycles for a bank
that the three other partitions and acq_converge also use. A lane opens one
window a visit, and a visit lasts more than 11,952 cycles (249 symbols of 48
cycles), so overlapping windows of the 8 lanes hold a load for at most
8 x 16 = 128 cycles. A held load never stalls a visit, and the next commit
waits only for the held transfer to end.

6.4 Configuration and status crossings
--------------------------------------

A commit copies the working registers into a committed copy, which has no
reset and changes only on a commit while no transfer is in flight; a commit
during a transfer is held until the transfer ends. STATUS.COMMITTED, reset by
hresetn, marks the committed copy valid. A transfer is a four-phase handshake:
the hclk side raises cfg_req, the clk side loads its configuration from the
committed copy on the synchronized rising edge of cfg_req and raises cfg_ack,
and both return to idle. The clk side takes the load, and raises cfg_ack,
only at an edge before which no lane's window flag was set (section 6.3). A
request edge that meets a set flag is held until the edge after the one that
clears the last flag, provided the synchronized cfg_req is still 1. STATUS.TRANSFER stays 1
for the held cycles too, about 12 hclk cycles for a transfer that is not held
and at most 100 more (128 clk cycles) for one that is. Each side returns to
idle on its own reset and loads only on a request edge. After rst_n the clk side raises cfg_pull, and the hclk
side starts a transfer for it as soon as STATUS.COMMITTED is 1.

A reset of hresetn alone clears cfg_req while the clk side may still hold the
old request edge in its synchronizer. After hresetn, the hclk side therefore
holds every commit for 8 hclk cycles and until its synchronized cfg_ack is 0,
so the committed copy cannot change under a load that is still in flight.

The table below gives which commit a visit reads in every order of a
transfer and a lane's read window.

=========================================== ===================================
Order of events                             Commit that the visit reads
=========================================== ===================================
load before the edge that samples word 0    the new commit
synchronized request between word 0 and     the previous commit; the load
word 1, or between word 1 and word 2        waits until the window closes,
                                            and the next visit reads the new
                                            commit
synchronized request at the edge that       the previous commit, as above
samples word 2, or later
two commits inside one window               the previous commit; the first
                                            commit loads when the window
                                            closes, the second is held on the
                                            hclk side until that transfer
                                            ends, and then transfers and
                                            loads on its own
windows of several lanes that overlap       each reads the commit loaded
                                            before its own word 0; the load
                                            waits for the last open window
hresetn alone while a load is held          cfg_req falls, and the clk side
                                            drops the held transfer once its
                                            synchronized request falls; if
                                            the windows close first, it loads
                                            the committed copy, which cannot
                                            change before the hclk side's 8
                                            settle cycles end; the engine
                                            keeps one whole commit either way
rst_n alone while a load is held            every window flag clears with the
                                            lanes, and after release the held
                                            request loads at once; the first
                                            visit reads that commit
first visit after rst_n                     the commit of the recovery
                                            transfer that cfg_pull asked for,
                                            since no lane is started before
                                            the engine's copy is valid
=========================================== ===================================

Status crosses the other way by a second four-phase handshake that the hclk
side runs continuously: the clk side copies the lane symbol counters, the
channel states and its flags into a snapshot on each request edge, and the hclk
side loads its status registers from the snapshot while the acknowledge is
high. While the engine runs, status registers are therefore at most about 20
hclk cycles old. The interface document, section 3, gives what they read while
rst_n holds the engine in reset.

A reset of hresetn alone clears status_req while the clk side may still hold
status_ack at 1 for the request that the reset cut, and may still answer it
with a load. After hresetn the hclk side therefore raises no status request
for the same 8 hclk cycles as a commit, and then only once its synchronized
status_ack reads 0. At the rated clock periods the clk side drops status_ack
within 4 clk cycles of the request's fall, so each copy takes the
acknowledge of its own request and a snapshot that has held still since the
clk edge that raised it. The status registers keep their reset values until
that first copy.

6.5 Transfer status
-------------------

From release 1.4, STATUS.TRANSFER shows a commit from the data phase after the
COMMIT's own until the engine has loaded the set that this commit copied. It
reads 1 in every one of those data phases and then stays 1 until the
handshake is idle again, so software that has seen it read 0 after a COMMIT
knows that the engine holds the committed set, and that every later visit
reads it (section 6.3). In release 1.3 and earlier it read 1 only while
cfg_req or the synchronized cfg_ack was 1, and missed a commit that waited to
be copied or to raise its request.

The hclk side holds every state of a commit in a register of its own. The
four below are ORed on the read path alone, and no register is added.

================== ============================================================
Register           Holds from, until
================== ============================================================
commit_pending_q   the end of the COMMIT's data phase, until the working
                   registers are copied
transfer_due_q     the copy, until cfg_req rises
cfg_req_q          its rise, until the synchronized cfg_ack is seen at 1
cfg_ack_sync       the synchronized cfg_ack, which rises after the load,
                   until it is seen at 0 again
================== ============================================================

Each register rises at the edge at which the one above it falls, or while it
is still 1, so the OR has no gap. A second commit while any of them is 1
sets commit_pending_q again, and the engine's load of its set ends the run of
1. The clk side raises cfg_ack at the edge that loads the set, so the load
comes before cfg_ack_sync rises and well before TRANSFER falls.

The table gives what TRANSFER reads in each case of the interface's table of
requests that meet. Data phases are counted from the COMMIT's own.

=========================== ==================================================
Case                        STATUS.TRANSFER
=========================== ==================================================
COMMIT with no transfer in  1 from data phase 1 until the handshake is idle
flight                      after the load
COMMIT while a transfer is  1 through the transfer in flight, the held
in flight                   commit's copy and request, and its own transfer
COMMIT in the first cycle   1 from data phase 1, through the 8 settle cycles
after hresetn               and the commit's own transfer
two COMMITs one hclk cycle  1 from the data phase after the first COMMIT's
apart                       until the merged set is loaded
load held by a lane's read  1 while the load waits, at most 128 clk cycles
window                      more
transfer pulled after       1 from the data phase that starts at the edge at
rst_n                       which the pull's cfg_req rises, until the pulled
                            set is loaded and the handshake is idle
=========================== ==================================================

A reset of either domain alone is covered as follows.

=========== ===================================================================
Reset       STATUS.TRANSFER
=========== ===================================================================
hresetn     While hresetn is asserted the slave has no data phase, and ahb_hrdata
alone       is 0. STATUS.COMMITTED falls. A commit whose request the clk side
            has not yet seen is dropped, and the engine keeps the set that it
            last loaded. One whose request it has seen may still load after
            the release, so the engine can run that set while COMMITTED reads
            0. After the release TRANSFER reads 1 only while the synchronized
            cfg_ack of a transfer that hresetn cut is still 1, in one run
            within the first 6 hclk cycles, which the first read can precede
            at 0, and then 0 until the next COMMIT, which follows the rule
            above.
rst_n alone A transfer in flight stays in flight, with TRANSFER at 1, until the
            engine loads after the release. If STATUS.COMMITTED is 1 and no
            transfer is in flight, the hclk side raises cfg_req for the pull
            within 4 hclk cycles of the reset's assertion, or in the cycle
            after the copy of a COMMIT that comes in those cycles, whose own
            rule then holds TRANSFER at 1. TRANSFER reads 1 from then until
            the engine has loaded that set after the release. If the reset cuts a transfer whose set was loaded and
            whose cfg_ack is still 1, TRANSFER may read 0 for up to 3 hclk
            cycles before the pull raises cfg_req. With STATUS.COMMITTED at 0
            nothing is pulled and TRANSFER reads 0.
=========== ===================================================================

7. Convergence check and result frames
======================================

The scheduler passes each sweep end to ``acq_converge``, one at a time.
acq_converge reads word 17 of the channel's record and compares the best
metric with THRESHOLD. If the best metric is below THRESHOLD it reads words 16,
18 and 8 to 15, builds the whole frame in its own buffer, reports PENDING, and
only then raises res_valid. Otherwise it reports that the sweep restarts.

THRESHOLD is set by software for its signal's scale, between the best metric of
a converged sweep and that of a wrong bin. A noiseless 256-QAM block at the
scale that the default CMA_R2 and MMA_R2 set (levels of 20 a unit) gives a pass
metric of 4357 on average, with a standard deviation of about 102 over random
symbols, so about 6% of such blocks meet the default THRESHOLD of 4200. In the
lane model's trials of the model passes run record, under the conditions of
section 5.1, passes in the carrier's bin from the third sweep on gave a median
metric of 4376 at two CMA and 13 MMA passes a bin, and no pass in a wrong bin
gave less than 4416 with bins 600 to 1500 units apart, or 4281 with bins 200 to
400 units apart.

A frame is nine beats on the 64-bit valid/ready port, the header first and
res_last on the ninth.

==== ==============================================================================
Beat Content
==== ==============================================================================
0    header: [63] 1, [62:60] 0, [59:55] channel, [54:48] best bin,
     [47:32] best frequency, [31:0] timestamp of the best block
1-8  best tap words 8 to 15 of the record, [63:56] 0
==== ==============================================================================

Bit 63 marks the header, so a receiver can resynchronize on the next header
after a frame that rst_n cut.

8. Memories
===========

Every SRAM is a kit macro behind a wrapper, with A_DLY tied high, the BIST
inputs tied inactive, the write mask all ones and A_MEN low whenever the
memory is idle.

================ =============================== ===== ==============================
Use              Macro                           Count Place
================ =============================== ===== ==============================
lane buffers     RM_IHPSG13_1P_512x32_c2_bm_bist 16    2 per lane, in the partitions
context banks    RM_IHPSG13_1P_256x64_c2_bm_bist 4     top region
================ =============================== ===== ==============================

A lane-buffer word holds one sample as {12'b0, q[9:0], i[9:0]}. The two buffers
of a lane are used ping-pong: one is captured while the other is trained. The
read data of every SRAM goes straight into a register placed at the macro's
pins, with no logic between.

9. Clock gating
===============

9.1 Partitions
--------------

Each partition gates its whole clock with a root clock gate at its clock pin,
enabled by part_enable or by the partition's wake-up after reset. Each lane has
a second gate, enabled while it captures, trains, has a command arriving or is
waking up. Synthesis infers register-bank gates below these.

9.2 Top level
-------------

The top's own registers sit behind unit gates, which stop the branches of the
clock tree that feed a unit while it has no work. Synthesis infers
register-bank gates below them, as in the partitions. Every unit gate is an
``acq_clock_gate`` whose enable comes straight from a flop of
``acq_scheduler``, with no logic after the flop, because a unit gate sees the
clock near the root of the top's tree, up to one insertion delay before the
registers that launch its enable. The table gives the gates and the registers
behind them.

=============== ======================= ========================================
Gate            Enable flop             Registers behind the gate
=============== ======================= ========================================
capture         capture_clock_enable_q  every capture register except the port
                                        valid bits, the decoded port channels,
                                        the sample parity and the cycle counter
context core    context_clock_enable_q  bank arbiter, read pipelines, end-of-visit
                                        report, and the clocks of the four
                                        context banks
context port p  port_clock_enable_q[p]  the port queue, configuration read
                                        stages and response registers of
                                        partition p
convergence     converge_clock_enable_q every register of acq_converge
lane counter g  sts_trained_q[g]        the trained-symbol counter of lane g
=============== ======================= ========================================

The gates are the instances u_clock_gate of acq_capture and acq_converge,
u_core_gate and g_port[p].u_port_gate of acq_context, and
g_counter[g].u_counter_gate of acq_scheduler.

Each enable flop loads the condition below in every cycle, so a gate passes
the second edge after the cycle in which its condition holds. The conditions
are chosen so that a unit never needs an edge that its gate does not pass. The
lane counter gates are not unit gates: each passes only the edges at which its
lane's registered trained flag is 1, and that flag is cleared by rst_n, so a
reset adds no count.

============================ ===================================================================
Enable flop                  Loads 1 when
============================ ===================================================================
capture_clock_enable_q       a capture command is issued in this cycle (the same term that loads
                             arm_valid), a lane buffer is capturing, a lane counts its settle
                             cycles after a capture, or the engine is waking
context_clock_enable_q       a partition is enabled, the convergence check is busy or a channel
                             is in state JUDGING, or the engine is waking
port_clock_enable_q[p]       part_enable[p] is 1, or the engine is waking
converge_clock_enable_q      the convergence check is busy or a channel is in state JUDGING, or
                             the engine is waking
============================ ===================================================================

The capture command's issue loads arm_valid and capture_clock_enable_q at the
same edge n, so the capture gate passes edge n + 1, at which the lookup entry
is armed and the port registers behind the gate load the samples of cycle n.
The block's first sample, its parity decision and its timestamp are therefore
taken exactly as with a free clock. The channel
select and the sample parity stay on the free clock, since every sample of
every channel toggles its parity, locked or not. The gate stays open while a lane counts its 4
settle cycles after a capture ends or is dropped. A capture that ends is at
rest one edge after done, but a block that is dropped can still take a sample
in the cycle of its disarm, and that sample needs 3 more edges to leave the
broadcast registers. A normalization
shift written while the gate is closed is loaded at the first edge that the
gate passes, before any block can start.

A partition's port gate follows part_enable one cycle later. A partition sends
no context request before its own root gate has passed two edges, and
part_enable falls only when the port has no request, no read in flight and no
response pending, so the port holds still while its gate is closed. The core
gate also follows part_enable one cycle later, so it passes two edges after
the last cycle in which a partition had work in the port. A bank is written at
the edge after its grant, a read returns two edges after its grant, and the
end-of-visit report is registered at the edge after the END request leaves its
queue, so the core's work for a partition ends before its gate closes.

The convergence check is busy from the scheduler's pick of a channel until
its verdict without a frame, or until the last beat of its frame is taken.
The convergence gate is open from the cycle after a channel enters JUDGING,
which is the cycle in which the scheduler picks it, until the edge after the
verdict, or after the last beat of the frame is taken. A frame waiting on
res_ready therefore keeps its gate open.

No configuration field is held behind a unit gate. The crossing keeps the
engine's copy on the free clock, and the gated units read it directly (the
threshold, the configuration region), or through the capture shift copy,
which reloads at the first edge that the capture gate passes.

Behind the open gates three register groups load only when their value can
be read. The port sample registers load a sample only for a channel that has
an armed lookup entry, or one that arm_valid arms at the next edge, so the
normalization logic is quiet for every other channel. The capture shift copy
loads only a changed value, and rst_n resets it to 0, so that it also loads
in a four-state simulation from an unknown start. A channel's hand-off
time-out and its prescaler load their start values in state PENDING, the
only state that leads to HANDED, and hold in the states that do not read
them.

9.3 Reset, wake-up and scan
---------------------------

Every unit gate's enable flop is set by rst_n, so every unit gate passes the
clock while the engine is in reset. The flops also load 1 at the 3 edges after
the release (wake_q counts them), so each unit gate passes the first 4 edges
after it. The registers behind the gates are
therefore reset and take their first edge after reset exactly as with a free
clock. A reset of hresetn alone touches no unit gate, since every hclk register
runs on the free hclk.

In shift mode every gate passes the clock, since its test enable is scan_en.
The enable flops are scan flops, so in capture mode of a scan test each gate
follows the value shifted into its enable flop.

9.4 Idle and partial load
-------------------------

At idle every partition's root gate is off, every SRAM has A_MEN low, and the
capture, context, port and convergence gates and the lane counters' gates are
closed. The top's clock then reaches only the scheduler's channel table and
command logic, the free capture registers, the configuration and status
crossings, the unit gates themselves and the four partition clock pins, whose
root gates and reset registers sit behind them. The hclk domain runs as
before. With two channels unlocked, both
lanes of u_part1 run, the capture and context core gates and u_part1's port
gate are open, and the other ports, the other lanes' counters and the
convergence check sleep until a sweep ends.

10. Test
========

The design has full scan with eight chains at the block's ports. Each
partition carries two chain segments through scan_in[1:0] and scan_out[1:0].
Chain k runs through the top's own segment k and then segment k mod 2 of
partition k div 2. The hclk flops have their own segments, and a lockup latch
stands where a chain changes clock tree or enters a partition. No chain ends on
a synchronizer's first stage. In the RTL the scan outputs are tied low and the
chains are stitched in the layout flow.

Functional operation after scan shift starts with rst_n and hresetn, which
return every state register to its reset value. A configuration read-window
flag left set by shift would otherwise hold the recovery transfer with no lane
running to clear it.

11. Floorplan
=============

11.1 Outline
------------

The block sits between the channelizer to the north and the demodulator bank
to the south. Samples enter on the north edge, hand-off and status use the
south edge, and AHB-Lite, clocks, resets and scan use the west edge. The
outline is a rectangle four times as long as it is high, fixed at RTL freeze
from a placed utilization of 64% in the partitions. The table gives the
outline and the widths of its parts.

============== ==================== ===========================================
Item           Width x height (um)  Note
============== ==================== ===========================================
hydrangea_acq  5443.20 x 1360.80    4 to 1, 7,407,107 um2
west strip     40.32                port and clock input buffers
acq_partition  1034.40 x 1360.80    four copies, each the block's full height
channels       20.16                between u_part0 and u_part1, u_part2 and
                                    u_part3
top region     1224.96              capture, context banks, control
============== ==================== ===========================================

The partition's core is 1032.48 x 1300.32 um (1,342,554 um2). It holds the
partition's placed cell area with every flop a scan flop plus its four lane
buffers (318,880 um2) at 64% of the core. The core stops eight rows
(30.24 um) short of the north and south edges, which carry the top's supply
rails, and the block's height is the core's plus these two bands. The top
region takes the rest of a length four times that height.

11.2 Order of the levels
------------------------

From west to east the block holds the west strip, u_part0, a channel,
u_part1, the top region, u_part2, a channel and u_part3. u_part2 and u_part3
are placed R0, and u_part0 and u_part1 MY, so that every partition's inner
edge, where all of its signal pins are, faces the top region. The fill order
u_part1, u_part2, u_part0, u_part3 keeps light loads next to the top region.

11.3 Partition
--------------

In the partition's R0 frame lane 0's two SRAMs form a strip along the north
edge and lane 1's along the south edge, with their pins facing the logic band
between. An inner column 80 um wide along the west (pin) edge holds the shared
logic and the pin access, and each lane's logic sits in its half of the band.
Signal pins are on Metal3 on the west edge, and the pins that the top's
corridors feed lie in the height range of the SRAM strips.

Partitions route on Metal1 to Metal5. Metal5 over each SRAM strip is a
corridor kept for the top, so the partition's own Metal5 stays out of it apart
from the straps at the SRAMs' supply pins, and its abstract leaves the
corridor open.

11.4 Top region
---------------

The capture logic lies along the top region's north edge under the sample
pins. The four context banks stand in the middle as two face-to-face pairs,
with their controllers between. The scheduler, the convergence check, the
hand-off logic and the AHB-Lite slave lie along the south edge.

11.5 Power grid
---------------

Each rail enters at six TopMetal2 taps, three on each long edge at one sixth,
one half and five sixths of the length. The table gives the grid of each
level.

========== ====================================================================
Level      Grid
========== ====================================================================
top        a TopMetal1 rail pair in each 8-row edge band, 10.5 um wide, VDD
           outside on the north edge and VSS outside on the south edge; each
           tap is 20 x 10.5 um over its rail; Metal5 bridges take each
           partition stripe end across the other net's rail; TopMetal1
           stripes over the top region and a Metal4 pair in the west strip
           and each channel join the Metal1 rails
partition  TopMetal1 stripes 4 um wide at a pitch of 75.6 um for each net,
           whose ends in the edge bands are the partition's supply pins; every
           Metal1 rail joins every stripe of its net by a stacked via; Metal5
           straps cross the SRAMs' Metal4 supply pins
========== ====================================================================

Most of the top's drop arises along the edge rails, which carry the
partitions' current up to 900 um from a tap, so the rails take the whole band
but a margin, the gap between them and the bridges' landing. No Metal5 strap
runs over the partition's logic band. A strap on a rail takes the place of
that rail's stacked vias with one short via array, and a sixth of the rails
would then be fed from a single point.

12. Timing budgets
==================

Port budgets count from the mean clock arrival at the registers. The top's
budgets are the specification's and are listed in the interface document.
Every partition input is captured by a register and every output comes from a
register, so a partition port budget splits one cycle between the two levels.

=============== ========================= ===================================
Path            Top share                 Partition share
=============== ========================= ===================================
data ports      60% (4.664 ns): launch,   40% less uncertainty (2.876 ns)
                corridor net up to 2 mm
part_enable     30% (2.332 ns)            the root gate's check against its
                                          early clock
=============== ========================= ===================================

The 512x32 macro's clock-to-output is 6.38 to 6.69 ns at the slow corner, 6.7
to 7.0 ns with the 5% derate, against 7.54 ns of the period after setup
uncertainty. Its read data therefore goes straight into a register placed at
the macro's pins. The 256x64 macro reads in 5.2 to 5.3 ns and follows the same
rule.

The lane's loop from a tap update back to the filter is 48 cycles long and
cannot be pipelined further, since each symbol's update must complete before
the next symbol's filter. acq_cmac keeps 3 cycles from issue to forwarded
result, and any timing fix must keep that latency or shorten the chain.

13. Power and test targets
==========================

The targets below are measured by the project's own checks, since the
sign-off command does not measure them.

=============================== ==============================================
Target                          Limit
=============================== ==============================================
idle standard-cell power        at most 15% of full load (all channels locked)
partial-load standard-cell      at most 35% of full load (two channels
power                           unlocked)
SRAMs enabled at idle           none
flops behind a clock gate       at least 95%
static IR drop at full-load     1.25% for the top (taps to partition pins)
power                           and 0.35% for a partition (pins to cells),
                                which add up to 1.6% at full load, or 2% at
                                1.25 times full load
scan flush                      every chain shifts a pattern through in
                                exactly its length
reset                           no control output unknown after reset in a
                                four-state simulation
=============================== ==============================================

The limits above stay the specification's. Release 1.1 aims lower with the
top's unit gates of section 9.2, and the table gives its targets.

=============================== ==============================================
Target of release 1.1           Value
=============================== ==============================================
idle standard-cell power        at most 10% of full load
partial-load standard-cell      at most 33% of full load
power
flops behind a clock gate       at least 97%
=============================== ==============================================

Release 1.2 changes the function of the top as an ECO on release 1.1's
routed top (section 6.3), and keeps release 1.1's targets beside these.

=============================== ==============================================
Target of release 1.2           Value
=============================== ==============================================
one commit per visit            the bench run commit_window fails on release
                                1.1's RTL and passes on the patched RTL and
                                on the ECO'd netlist
locked bench                    all 12 runs pass on the patched RTL, with the
                                same ports as release 1.1's RTL at every clk
                                and hclk edge, and 48.41 cycles a lane symbol
sign-off                        SIGNOFF PASS at both levels in both modes, the
                                top under the ECO's configuration with its
                                frozen table and goals met
setup and hold                  at least +0.15 ns and +0.04 ns at both levels
                                and in the flat check
static IR drop                  within each level's share, and within 2% for
                                both levels at 1.25 times full load with the
                                SRAMs' counted access power
mutants                         26 of 30 and 16 of 20 by the top bench alone,
                                at both levels
=============================== ==============================================

The drop is shared between the levels from the routed layouts at RTL freeze,
which measured 1.155% at the top and 0.225% in a partition. The top's rails
run along the block's long edges and carry the current of two partitions each,
so most of the drop is the top's, and each share keeps about 0.1% in hand.

Power is measured at the typical corner on the routed netlists, with
activity from the bench's full-load, partial-load and idle runs, and the idle
and partial figures are standard-cell power over full-load standard-cell
power. SRAM power comes from the SRAM models and is reported apart.


Release 1.3 adds spare cells to both levels (section 14) and is handed over
for tape-out. Its function is release 1.2's, and its targets are these.

=============================== ==============================================
Target of release 1.3           Value
=============================== ==============================================
sign-off                        SIGNOFF PASS at both levels in both modes
                                under the release 1.3 configurations, with
                                their frozen tables and goals met
setup and hold                  at least +0.15 ns and +0.04 ns at both levels
                                and in the flat check
idle and partial load           at most 10% and 33% of full load
flops behind a clock gate       at least 97%, spare flops counted apart
static IR drop                  within each level's share, and within 2% for
                                both levels at 1.25 times full load
grid current density            every supply segment and via at most its
                                layer's DC limit at 1.25 times full load
timing views                    every arc within 20 ps or 3% of the flat
                                figure, whichever is larger
full DRC deck                   no marker at either level with the kit's
                                extra and density rules, but minimum-density
                                rules that the chip's fill meets
mutants                         26 of 30 and 16 of 20 by the top bench alone,
                                at both levels
=============================== ==============================================

Release 1.4 corrects STATUS.TRANSFER (section 6.5) by a metal-only ECO of
release 1.3's routed top (section 15). Its partition is release 1.3's, and
its targets are these.

=============================== ==============================================
Target of release 1.4           Value
=============================== ==============================================
sign-off                        SIGNOFF PASS at both levels in both modes,
                                the partition under release 1.3's
                                configuration and the top under release
                                1.4's, with its frozen table and goals met
transfer rule                   the bench run transfer_rule fails on release
                                1.3's RTL and passes on release 1.4's RTL,
                                its synthesized netlist and the ECO'd netlist
masks                           only Metal1 to Metal4 and Via1 to Via3 differ
                                from release 1.3's top
setup and hold                  at least +0.15 ns and +0.04 ns at both levels
                                and in the flat check, and the AHB port
                                budget met on the changed path
idle and partial load           at most 10% and 33% of full load
flops behind a clock gate       at least 97%, spare flops counted apart and a
                                used spare counted as logic
static IR drop                  within each level's share, and within 2% for
                                both levels at 1.25 times full load
grid current density            every supply segment and via at most its
                                layer's DC limit at 1.25 times full load
timing views                    every arc within 20 ps or 3% of the flat
                                figure, whichever is larger
full DRC deck                   no marker at the top with the kit's extra and
                                density rules, but minimum-density rules that
                                the chip's fill meets
mutants                         26 of 30 and 16 of 20 by the top bench alone,
                                at both levels
=============================== ==============================================

Release 1.5 corrects three faults of release 1.4's RTL: the hand-off
time-out of section 4.1, the status request after hresetn of section 6.4 and
the reset of the capture shift copy of section 9.2. Its top is laid out anew
(section 16), and its partition is release 1.3's. Its targets are these.

=============================== ==============================================
Target of release 1.5           Value
=============================== ==============================================
sign-off                        SIGNOFF PASS at both levels in both modes,
                                the partition under release 1.3's
                                configuration and the top under release 1.5's
hand-off time-out               the bench run handoff_timeout fails with
                                release 1.4's time-out planted back and
                                passes on release 1.5's RTL, its synthesized
                                netlist and the routed netlist
status crossing                 the directed bench status_reset finds no copy
                                within one clk period of a snapshot load and
                                no acknowledge older than its request on
                                release 1.5's RTL, and fails on release 1.4's
reset                           the four-state reset check, carried through a
                                result frame, passes on release 1.5's RTL and
                                netlists and fails on release 1.4's RTL
pins and outline                the top's outline and every pin of its
                                abstract as in release 1.4
setup and hold                  at least +0.15 ns and +0.04 ns at both levels
                                and in the flat check
idle and partial load           at most 10% and 33% of full load
flops behind a clock gate       at least 97%, spare flops counted apart
static IR drop                  within each level's share, and within 2% for
                                both levels at 1.25 times full load
grid current density            every supply segment and via at most its
                                layer's DC limit at 1.25 times full load
timing views                    every arc within 20 ps or 3% of the flat
                                figure, whichever is larger
full DRC deck                   no marker at the top with the kit's extra and
                                density rules, but minimum-density rules that
                                the chip's fill meets
mutants                         26 of 30 and 16 of 20 by the top bench alone,
                                at both levels
=============================== ==============================================

14. Spare cells
===============

Each level carries groups of spare cells, so that a small fix of control
logic can later be made in metal alone. A group holds the cells below, all of
the kind and size that synthesis uses for control logic, and the scan flop of
the design's registers, so that a new register can also join a chain.

================= ===== ==================================================
Cell              Count Use
================= ===== ==================================================
sg13g2_nand2_1    2     gating, decode
sg13g2_nor2_1     2     gating, decode
sg13g2_inv_1      2     polarity
sg13g2_a21oi_1    1     and-or term
sg13g2_o21ai_1    1     or-and term
sg13g2_mux2_1     1     select
sg13g2_buf_2      1     drive, delay
sg13g2_sdfrbpq_1  1     register with reset and scan
================= ===== ==================================================

The 25 inputs of a group are tied low through four sg13g2_tielo cells of at
most seven loads each, within the library's fanout limit of 8. The spare
flop's clock and reset pins are tied low with the rest, so it holds its reset
value and never toggles, and no clock tree changes. Outputs are left open. A
group in a channel of rows narrower than the spare flop (15.36 um against
16.8 um) has the ten gates and three tie cells.

A fix runs a wire from a register to a group and back. Its worst stage is a
spare nor2_1 or a21oi_1 rising into that wire, which at the slow corner with
a 0.174 ns input slew takes 0.709 ns into 64.8 fF and 1.100 ns into 108 fF.
Ten per cent of the clk period (0.777 ns) is reached at about 73 fF. Less a
register input of about 3 fF, that is about 400 um of wire at 0.173 fF/um, or
200 um each way. Every register of a level therefore has a group centre
within 200 um (Manhattan distance), and every cell of a group lies within
60 um of its centre. A fix to a group's farthest cell then sees at most about
93 fF and 0.97 ns, 12.5% of the period.

Each level carries at least 1% of its logic cells (cells less tie, fill and
antenna cells) as spares. The groups are placed from the routed layout.
Centres are chosen among the registers' own places, each time the place that
brings most registers not yet served within 190 um, 10 um inside the limit
for the spread of the placed cells. Each top unit gets at least one group
among its registers. Groups keep out of the partition's west column up to
60 um from its pin edge, where the pins' nets fan in, so that those wires and
the pins' antenna areas in the abstract stay as they are. The top also has
two groups up each of its three channels of rows, the west strip and the two
channels between partitions, for fixes on the corridor nets. The table gives
the plan of each level.

============== ======= ========== ==================== ======================
Level          Groups  Spare      Logic cells          Bound
                       cells
============== ======= ========== ==================== ======================
acq_partition  29      319        31,734 (1.01%)       1% of the logic cells;
                                                       24 groups reach every
                                                       register
hydrangea_acq  45      491        30,834 (1.59%)       the distance: 39
(release 1.3)                                          groups among the
                                                       registers, 6 in the
                                                       channels
hydrangea_acq  44      480        34,241 (1.40%)       the distance: 38
(release 1.5)                                          groups among the
                                                       registers, 6 in the
                                                       channels
============== ======= ========== ==================== ======================

The spare stage places each group on free sites near its centre with every
other cell fixed, ties the inputs, and routes the tie nets alone. Every other
routed net keeps its wires, apart from signal nets whose Metal1 or Metal2
would shut a new cell's pins in. Clock nets and the nets at a level's pins are
never moved, and the sites under their lower wires are kept free of new
cells.

A spare flop is an instance named spare_* whose clock pin is tied through a
tie cell. It is no part of the function, so the share of flops behind a
clock gate (section 13) leaves it out and counts it apart. A spare flop that
a fix wires to a clock counts again.

15. Metal-only ECO of release 1.4
=================================

Release 1.4 changes only the read path of STATUS.TRANSFER in acq_ahb_regs
(section 6.5), and makes the change on release 1.3's routed top in the
metal layers alone. No cell is added, removed, moved or resized. The
partition does not change.

The difference is found by simulating the synthesized tops of release 1.3
and release 1.4 on the same random values of every register output, input
port and macro output. Registers are compared by their next state and
outputs by their value. Of 5,183 registers and 108 outputs, only
ahb_hrdata[1] differs, on 21 of 131,072 patterns. Its new cone reads two
registers that the old one does not, commit_pending_q and transfer_due_q.

The fix is placed at one net of the routed cone of ahb_hrdata[1]. The net
that carries cfg_req_q OR cfg_ack_sync (u_ahb_regs._0432_, the output of an
or2 cell) feeds the STATUS branch of the read multiplexer at one a22oi input,
and also the commit logic. Only the branch's load moves, to a new net that
three spare gates drive with the OR of that net and the two registers. Three
is the least number of spare gates that any net of the cone needed, and of
the groups that hold them, group spare_07 is the nearest to the pins. Its
centre lies 97 um from the or2 cell, 106 and 117 um from the two registers
and 239 um from the a22oi cell (Manhattan distance).
The table gives the spare cells used, all of group spare_07 (centre 2527.2,
128.9 um).

================== =============== ============== ======================================
Spare cell         Cell            Place (um)     Connections
================== =============== ============== ======================================
spare_07_inv_1_0   sg13g2_inv_1    2524.80 128.52 A from u_ahb_regs._0432_, Y to
                                                  metal_eco_net_1
spare_07_nor2_1_0  sg13g2_nor2_1   2530.56 124.74 A from commit_pending_q, B from
                                                  transfer_due_q, Y to metal_eco_net_2
spare_07_nand2_1_0 sg13g2_nand2_1  2528.64 124.74 A from metal_eco_net_1, B from
                                                  metal_eco_net_2, Y to metal_eco_net_3
================== =============== ============== ======================================

Input A2 of u_ahb_regs._1312_ (sg13g2_a22oi_1) is cut from u_ahb_regs._0432_
and joined to metal_eco_net_3. The five spare inputs leave their tie nets,
spare_07_low_0 (the nor2 and nand2 inputs) and spare_07_low_1 (the inverter's
input), which keep their tie cells and their other loads.

The stage routes eight nets and holds every other net's wires. Six change
their connections: the three new nets, u_ahb_regs._0432_, and the Q nets of
commit_pending_q and transfer_due_q. The two tie nets lose loads. The eight
are routed on Metal2 to Metal4, and the stage stops if any of them had wire or
a via on Via4 or above before, so every mask from Via4 up keeps its shapes.
These numbers are the goals of the release 1.4 sign-off configuration: no
cell added, removed, resized or moved, and at most eight nets rerouted.

16. Layout of release 1.5
=========================

Release 1.5's time-out adds a 12-bit prescaler to each of the 32 channels,
which is 372 registers more than release 1.4 and about 2,900 more cells in
all, so the top is laid out anew rather than by an ECO. The top's own flow,
floorplan, pin, grid, clock and repair scripts run unchanged on release 1.5's
synthesized netlist, around release 1.3's partition, whose abstract and timing
views the top reads. The spare stage of section 14 then runs on the routed top
with release 1.3's plan settings (28 groups and the corridor groups, the same
mix, tie fan-out and distance limit), among the new layout's registers.

Two settings of the spare stage differ from release 1.3's, both found on
this layout. The capture logic fills the rows under the sample pins from
1198 to 1300 um to 75 to 93% of their area, and the rows below them are the
context banks' halo, so a group centred low in that band finds no 35 free
sites for its flop within 60 um; the rows above 1300 um keep gaps of 15 to
49 um. Group centres therefore keep out of the band from 1190 to 1265 um in
the top region. The stage also blocks the sites under a held wire wherever
the wire passes within reach of a centre, and not only where it begins,
since a long Metal2 wire of ahb_hwdata[1] otherwise shut in a new
inverter's input in the west strip.

The scripts of the earlier stages that the new top no longer needs stay in
the tree but outside the build: release 1.2's functional ECO, release 1.3's
spare stage of the top and release 1.4's metal-only ECO. The partition's
spare stage stays in the build, since release 1.5 keeps release 1.3's
partition.
