# ============================================================================
# acq_engine_model.py
# Transaction-level model of the acquisition engine
# ============================================================================

import heapq
import itertools
from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple

from acq_lane_model import (BLOCK_SAMPLES, RECORD_WORDS, SYMBOLS, LaneConfig, Record, normalize, run_visit,
                            to_unsigned)

# ----------------------------------------------------------------------------
# Engine constants
# ----------------------------------------------------------------------------
CHANNELS = 32
PARTITIONS = 4
LANES = 2
BANKS = 4
LANE_ORDER = (2, 3, 4, 5, 0, 1, 6, 7)
SAMPLE_CYCLES = 12
SYMBOL_CYCLES = 48
CAPTURE_DEPTH = 5
COMMAND_CYCLES = 2
PRIME_CYCLES = 16
BANK_LATENCY = 3
JUDGE_CYCLES = 4
BUILD_CYCLES = 12
TRANSFER_CYCLES = 12
TIMEOUT_UNIT = 4096
TRAIN_CYCLES = PRIME_CYCLES + SYMBOLS * SYMBOL_CYCLES

LOCKED, FRESH, ACTIVE, JUDGING, PENDING, HANDED = range(6)
STATE_NAMES = ("LOCKED", "FRESH", "ACTIVE", "JUDGING", "PENDING", "HANDED")


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
@dataclass
class Configuration:
    enable: int = 0
    mu_cma: int = 11
    mu_mma: int = 12
    cma_r2: int = 94871
    mma_r2: int = 60880
    bin_first: int = 0
    bin_step: int = 0
    bin_count: int = 1
    passes: int = 1
    cma_passes: int = 1
    threshold: int = 4200
    timeout: int = 255
    shifts: list = field(default_factory=lambda: [6] * CHANNELS)

    def lane_config(self):
        return LaneConfig(mu_cma=self.mu_cma, mu_mma=self.mu_mma, passes=self.passes,
                          cma_passes=self.cma_passes, bin_count=self.bin_count, cma_r2=self.cma_r2,
                          mma_r2=self.mma_r2, bin_first=self.bin_first, bin_step=self.bin_step)

    def copy(self):
        return Configuration(**{**self.__dict__, "shifts": list(self.shifts)})


# ----------------------------------------------------------------------------
# Context banks
# ----------------------------------------------------------------------------
def bank_address(channel, word):
    return channel % BANKS, 32 * (channel // BANKS) + word


class ContextBanks:
    def __init__(self):
        self.words = [[0] * 256 for _ in range(BANKS)]

    def read_record(self, channel):
        bank, base = bank_address(channel, 0)
        return list(self.words[bank][base:base + RECORD_WORDS])

    def write_record(self, channel, words):
        bank, base = bank_address(channel, 0)
        self.words[bank][base:base + RECORD_WORDS] = words


def frame_beats(channel, words):
    record = Record.from_words(words)
    header = (1 << 63 | (channel & 0x1F) << 55 | record.best_bin << 48
              | to_unsigned(record.best_frequency, 16) << 32 | record.best_stamp)
    return [header] + [word & ((1 << 56) - 1) for word in words[8:16]]


# ----------------------------------------------------------------------------
# Engine state
# ----------------------------------------------------------------------------
@dataclass
class Block:
    channel: int
    start: int
    stamp: int = 0
    shift: int = 0
    episode: int = 0
    samples: list = None


@dataclass
class Visit:
    lane: int
    channel: int
    block: Block
    fresh: bool
    issued: int
    episode: int
    stale: bool = False
    stored: bool = False
    loaded: list = None
    result: object = None
    config: LaneConfig = None


@dataclass
class Lane:
    index: int
    buffers: list = field(default_factory=lambda: [None, None])
    full: list = field(default_factory=lambda: [False, False])
    capturing: int = None
    visit: Visit = None
    trained: int = 0


@dataclass
class Channel:
    state: int = LOCKED
    bit: int = 0
    lock: object = None
    capture_pending: bool = False
    episode: int = 0
    fell: bool = False
    rose: bool = False
    handed_at: int = 0


@dataclass
class Frame:
    channel: int
    beats: list
    accepted: int


@dataclass
class PortRequest:
    kind: str
    visit: Visit
    count: int


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:
    """Scheduler, capture, context and convergence check at transaction level.

    variant names rules of the specification to switch off, so that a scenario
    can show what each rule prevents. An empty variant is the specified engine.
    """

    def __init__(self, streams, configuration=None, variant=(), ready=None):
        self.streams = streams
        self.config = configuration
        self.variant = set(variant)
        self.ready = ready if ready is not None else (lambda cycle: True)
        self.banks = ContextBanks()
        self.lanes = [Lane(g) for g in range(PARTITIONS * LANES)]
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.ports = [deque() for _ in range(PARTITIONS)]
        self.port_busy = [False] * PARTITIONS
        self.port_blocked = [None] * PARTITIONS
        self.judge_queue = deque()
        self.judging = False
        self.events = []
        self.sequence = itertools.count()
        self.now = 0
        self.round_robin = 0
        self.frames = []
        self.visits = []
        self.log = []
        self.violations = []
        self.lock_waits = 0
        self.held_for_lock = set()

    # ------------------------------------------------------------------
    # Event queue
    # ------------------------------------------------------------------
    def at(self, cycle, action, *arguments):
        heapq.heappush(self.events, (cycle, next(self.sequence), action, arguments))

    def note(self, text):
        self.log.append((self.now, text))

    def run(self, until):
        while self.events and self.events[0][0] <= until:
            cycle, _, action, arguments = heapq.heappop(self.events)
            self.now = cycle
            action(*arguments)
            if not self.events or self.events[0][0] != cycle:
                self.schedule()
        self.now = until
        return self

    def blocked_ports(self):
        return any(blocked is not None for blocked in self.port_blocked)

    # ------------------------------------------------------------------
    # Stimulus
    # ------------------------------------------------------------------
    def set_status(self, cycle, channel, bit):
        self.at(cycle, self.status_change, channel, bit)

    def commit(self, cycle, configuration):
        self.at(cycle + TRANSFER_CYCLES, self.load_configuration, configuration.copy())

    def load_configuration(self, configuration):
        self.config = configuration
        self.note("configuration loaded")

    # ------------------------------------------------------------------
    # Channel table
    # ------------------------------------------------------------------
    def status_change(self, c, bit):
        channel = self.channels[c]
        if bit == channel.bit:
            return
        channel.bit = bit
        if bit:
            if channel.state in (LOCKED, HANDED):
                self.make_fresh(c)
            elif channel.state in (JUDGING, PENDING) and channel.fell:
                channel.rose = True
            return

        if channel.state in (FRESH, ACTIVE):
            self.set_state(c, LOCKED)
            self.drop_blocks(c)
            if isinstance(channel.lock, Visit):
                channel.lock.stale = True
        elif channel.state == HANDED:
            self.set_state(c, LOCKED)
        elif channel.state in (JUDGING, PENDING):
            channel.fell = True
            channel.rose = False

    def set_state(self, c, state):
        self.channels[c].state = state
        self.note("channel %d %s" % (c, STATE_NAMES[state]))

    def make_fresh(self, c):
        channel = self.channels[c]
        channel.episode += 1
        channel.fell = False
        channel.rose = False
        self.set_state(c, FRESH)

    def drop_blocks(self, c):
        for lane in self.lanes:
            for index in (0, 1):
                block = lane.buffers[index]
                if block is not None and block.channel == c and lane.full[index]:
                    self.free_buffer(lane, index)
        self.channels[c].capture_pending = any(
            lane.capturing is not None and lane.buffers[lane.capturing].channel == c for lane in self.lanes)

    def free_buffer(self, lane, index):
        self.note("lane %d buffer %d of channel %d dropped" % (lane.index, index, lane.buffers[index].channel))
        lane.buffers[index] = None
        lane.full[index] = False

    # ------------------------------------------------------------------
    # Scheduler
    # ------------------------------------------------------------------
    def schedule(self):
        if self.config is None or not self.config.enable:
            return
        self.assign_captures()
        self.assign_training()

    def assign_captures(self):
        order = [(self.round_robin + step) % CHANNELS for step in range(CHANNELS)]
        for c in order:
            channel = self.channels[c]
            if channel.state not in (FRESH, ACTIVE) or channel.capture_pending or c not in self.streams:
                continue
            lane = self.free_lane()
            if lane is None:
                return
            self.start_capture(lane, c)
            self.round_robin = (c + 1) % CHANNELS

    def free_lane(self):
        for g in LANE_ORDER:
            lane = self.lanes[g]
            if lane.capturing is None and None in lane.buffers:
                return lane
        return None

    def start_capture(self, lane, c):
        stream = self.streams[c]
        armed = self.now + COMMAND_CYCLES
        start = max(0, -(-(armed - stream.first_cycle) // SAMPLE_CYCLES))
        start += start % 2
        index = lane.buffers.index(None)
        block = Block(c, start, episode=self.channels[c].episode)
        lane.buffers[index] = block
        lane.capturing = index
        self.channels[c].capture_pending = True
        first = stream.first_cycle + SAMPLE_CYCLES * start
        last = first + SAMPLE_CYCLES * (BLOCK_SAMPLES - 1)
        self.at(first, self.first_sample, block)
        self.at(last + CAPTURE_DEPTH, self.capture_done, lane, index, block)

    def first_sample(self, block):
        block.stamp = to_unsigned(self.streams[block.channel].first_cycle + SAMPLE_CYCLES * block.start, 32)
        block.shift = self.config.shifts[block.channel]

    def capture_done(self, lane, index, block):
        if lane.buffers[index] is not block:
            return
        lane.capturing = None
        stream = self.streams[block.channel]
        block.samples = [(normalize(int(stream.port_i[n]), block.shift), normalize(int(stream.port_q[n]), block.shift))
                         for n in range(block.start, block.start + BLOCK_SAMPLES)]
        lane.full[index] = True
        channel = self.channels[block.channel]
        keep = channel.state in (FRESH, ACTIVE, JUDGING) and block.episode == channel.episode
        if "keep_blocks_on_pending" in self.variant:
            keep = keep or channel.state in (PENDING, HANDED)
        if not keep:
            self.free_buffer(lane, index)
            channel.capture_pending = False
        self.note("lane %d captured channel %d at %d" % (lane.index, block.channel, block.stamp))

    def assign_training(self):
        for g in LANE_ORDER:
            lane = self.lanes[g]
            if lane.visit is not None:
                continue
            for index in self.full_buffers(lane):
                block = lane.buffers[index]
                channel = self.channels[block.channel]
                trainable = channel.state in (FRESH, ACTIVE) and block.episode == channel.episode
                lock_clear = channel.lock is None or "lock_at_load" in self.variant
                if trainable and not lock_clear:
                    self.held_for_lock.add((lane.index, block.channel, block.stamp, channel.state))
                if trainable and lock_clear:
                    self.issue_train(lane, index)
                    break

    def full_buffers(self, lane):
        ready = [index for index in (0, 1) if lane.full[index]]
        return sorted(ready, key=lambda index: lane.buffers[index].stamp)

    def issue_train(self, lane, index):
        block = lane.buffers[index]
        c = block.channel
        channel = self.channels[c]
        fresh = channel.state == FRESH
        for other in self.visits:
            if other.channel == c and not other.stored:
                self.violations.append((self.now, "TRAIN of channel %d on lane %d before the stores of lane %d"
                                        % (c, lane.index, other.lane)))
        visit = Visit(lane.index, c, block, fresh, self.now, channel.episode)
        lane.visit = visit
        lane.full[index] = False
        channel.capture_pending = False
        lock_now = not ("lock_at_load" in self.variant or ("no_fresh_lock" in self.variant and fresh))
        if lock_now:
            channel.lock = visit
        self.visits.append(visit)
        self.note("TRAIN lane %d channel %d fresh %d" % (lane.index, c, fresh))
        partition = lane.index // LANES
        reads = 3 if fresh else 3 + RECORD_WORDS
        self.at(self.now + COMMAND_CYCLES, self.request, partition, PortRequest("load", visit, reads))

    # ------------------------------------------------------------------
    # Context port, one in-order queue per partition
    # ------------------------------------------------------------------
    def request(self, partition, item):
        self.ports[partition].append(item)
        self.serve(partition)

    def serve(self, partition):
        if self.port_busy[partition] or not self.ports[partition]:
            return
        item = self.ports[partition][0]
        visit = item.visit
        channel = self.channels[visit.channel]
        if item.kind == "load":
            if channel.lock is not visit:
                if channel.lock is not None:
                    # the whole in-order port stalls behind this load
                    self.lock_waits += 1
                    self.port_blocked[partition] = item
                    self.violations.append((self.now, "load of channel %d waits for its lock in port %d"
                                            % (visit.channel, partition)))
                    return
                if "lock_at_load" in self.variant:
                    channel.lock = visit
                elif not (visit.fresh and "no_fresh_lock" in self.variant):
                    self.violations.append((self.now, "load of channel %d without its lock" % visit.channel))
            self.check_exclusive(visit)
            self.port_blocked[partition] = None
            visit.config = self.config.lane_config()
            if not visit.fresh:
                visit.loaded = self.banks.read_record(visit.channel)
        self.ports[partition].popleft()
        self.port_busy[partition] = True
        self.at(self.now + item.count + BANK_LATENCY, self.served, partition, item)

    def check_exclusive(self, visit):
        for other in self.visits:
            if other is visit or other.channel != visit.channel or other.config is None:
                continue
            if not other.stored:
                self.violations.append((self.now, "channel %d loaded by lane %d before the stores of lane %d"
                                        % (visit.channel, visit.lane, other.lane)))

    def served(self, partition, item):
        self.port_busy[partition] = False
        if item.kind == "load":
            self.at(self.now + TRAIN_CYCLES, self.train_done, item.visit)
        else:
            self.banks.write_record(item.visit.channel, item.visit.result.store_words())
            item.visit.stored = True
            self.end_of_visit(item.visit)
        self.serve(partition)

    # ------------------------------------------------------------------
    # Lane visit
    # ------------------------------------------------------------------
    def train_done(self, visit):
        lane = self.lanes[visit.lane]
        record = None if visit.fresh else Record.from_words(visit.loaded)
        visit.result = run_visit(visit.block.samples, visit.config, record, visit.block.stamp, visit.fresh,
                                 keep_trace=False)
        lane.trained += SYMBOLS
        index = lane.buffers.index(visit.block)
        lane.buffers[index] = None
        self.request(visit.lane // LANES, PortRequest("store", visit, RECORD_WORDS + 1))

    def end_of_visit(self, visit):
        lane = self.lanes[visit.lane]
        lane.visit = None
        c = visit.channel
        channel = self.channels[c]
        self.note("END lane %d channel %d sweep_done %d metric %d"
                  % (visit.lane, c, visit.result.sweep_done, visit.result.metric))
        current = not visit.stale and visit.episode == channel.episode and channel.state in (FRESH, ACTIVE)
        if current and channel.state == FRESH:
            self.set_state(c, ACTIVE)
        if current and visit.result.sweep_done:
            self.set_state(c, JUDGING)
            channel.fell = False
            channel.rose = False
            self.judge_queue.append(c)
            self.start_judging()
        else:
            self.release_lock(c, visit)

    def release_lock(self, c, visit):
        channel = self.channels[c]
        if channel.lock is visit or channel.lock == ("judging", c):
            channel.lock = None
        for partition in range(PARTITIONS):
            if self.port_blocked[partition] is not None:
                self.serve(partition)

    # ------------------------------------------------------------------
    # Convergence check and hand-off
    # ------------------------------------------------------------------
    def start_judging(self):
        if self.judging or not self.judge_queue:
            return
        self.judging = True
        c = self.judge_queue.popleft()
        self.channels[c].lock = ("judging", c)
        self.at(self.now + JUDGE_CYCLES, self.judge, c)

    def judge(self, c):
        channel = self.channels[c]
        words = self.banks.read_record(c)
        best = Record.from_words(words).best_metric
        if channel.fell:
            if channel.bit:
                self.make_fresh(c)
            else:
                self.set_state(c, LOCKED)
            self.finish_judging(c)
            return
        if best >= self.config.threshold:
            self.set_state(c, ACTIVE)
            self.finish_judging(c)
            return
        self.at(self.now + BUILD_CYCLES, self.frame_built, c, frame_beats(c, words))

    def finish_judging(self, c):
        self.release_lock(c, None)
        self.judging = False
        self.start_judging()

    def frame_built(self, c, beats):
        self.set_state(c, PENDING)
        if "keep_blocks_on_pending" not in self.variant:
            self.discard_on_pending(c)
        self.release_lock(c, None)
        cycle = self.now
        for _ in beats:
            cycle += 1
            while not self.ready(cycle):
                cycle += 1
        self.at(cycle, self.frame_accepted, c, beats)

    def discard_on_pending(self, c):
        for lane in self.lanes:
            for index in (0, 1):
                block = lane.buffers[index]
                if block is None or block.channel != c or (lane.visit is not None and lane.visit.block is block):
                    continue
                self.free_buffer(lane, index)
                if lane.capturing == index:
                    lane.capturing = None
        self.channels[c].capture_pending = False

    def frame_accepted(self, c, beats):
        channel = self.channels[c]
        self.frames.append(Frame(c, beats, self.now))
        self.note("frame of channel %d accepted" % c)
        if not channel.bit:
            self.set_state(c, LOCKED)
        elif channel.rose and "ignore_pending_status" not in self.variant:
            self.make_fresh(c)
        else:
            self.set_state(c, HANDED)
            channel.handed_at = self.now
            self.at(self.now + self.config.timeout * TIMEOUT_UNIT, self.handed_timeout, c, self.now)
        self.judging = False
        self.start_judging()

    def handed_timeout(self, c, handed_at):
        channel = self.channels[c]
        if channel.state == HANDED and channel.handed_at == handed_at and channel.bit:
            self.make_fresh(c)


# ----------------------------------------------------------------------------
# Configuration crossing, explored exhaustively
# ----------------------------------------------------------------------------
# A configuration is reduced to the number of the commit that made it, and -1
# is a committed copy that was never written. The working registers are one
# value, 100, that no commit carries. Writes without a commit are left out,
# since nothing in the crossing reads the working registers.
WORKING = 100
CROSSING_LANES = 3
CROSSING_COMMITS = 4
CROSSING_HRESETS = 2
CROSSING_RESETS = 2

CROSSING_COVERS = (
    "load held by a window",
    "load held by two windows",
    "last window closes on a held load",
    "second commit inside a window",
    "hresetn while a load is held",
    "windows close first after hresetn",
    "held transfer dropped after hresetn",
    "rst_n while a load is held",
    "visit after rst_n",
    "hresetn cancels a commit before its load",
    "rst_n before a commit's load",
    "rst_n after a commit's load",
)


class CrossingState(NamedTuple):
    committed: int = -1
    committed_valid: bool = False
    request: bool = False
    held: bool = False
    wanted: bool = False
    acknowledge_seen: bool = False
    settled: bool = False
    synchronized: bool = False
    engine_first: int = None
    engine_second: int = None
    stage: int = 0
    acknowledge: bool = False
    pull: bool = True
    reads: tuple = ()
    windows: tuple = ()
    commits: int = 0
    hresets: int = 0
    resets: int = 0
    # The last commit is not loaded yet. hresetn cancels it, and a load that
    # rst_n wipes later still ends it.
    outstanding: bool = False


@dataclass
class CrossingResult:
    states: int
    edges: int
    faults: list
    trace: list
    covers: set


def crossing_start(lanes=CROSSING_LANES):
    return CrossingState(reads=((),) * lanes, windows=(False,) * lanes)


def load_waiting(state):
    return state.synchronized and not state.acknowledge and state.stage == 0


def in_window(reads):
    return 1 <= len(reads) <= 2


def transfer_reads(state, variant=()):
    """STATUS.TRANSFER as a data phase reads it in this state.

    Release 1.4 ORs every state that a commit passes through on the hclk side
    (held, copied but not requested, requested, acknowledge seen); release 1.3
    read the request and the seen acknowledge alone.
    """
    if "release_1_3_transfer" in variant:
        return state.request or state.acknowledge_seen
    return state.held or state.wanted or state.request or state.acknowledge_seen


def crossing_events(state, variant):
    s = state
    moves = []

    # software
    if s.commits < CROSSING_COMMITS and not s.held:
        in_flight = s.request or s.acknowledge_seen or not s.settled
        if in_flight and "commit_during_transfer" not in variant:
            moves.append(("commit held", s._replace(held=True, outstanding=True)))
        else:
            number = s.commits + 1
            moves.append(("commit %d" % number, s._replace(committed=number, committed_valid=True, wanted=True,
                                                          commits=number, outstanding=True)))

    # hclk side
    if not s.request and not s.acknowledge_seen and s.committed_valid and (s.wanted or s.pull):
        moves.append(("cfg_req rise", s._replace(request=True, wanted=False)))
    if s.request and s.acknowledge:
        moves.append(("cfg_req fall", s._replace(request=False, acknowledge_seen=True)))
    if s.acknowledge_seen and not s.acknowledge:
        moves.append(release_held("transfer end", s._replace(acknowledge_seen=False)))

    # The settle count after hresetn ends only once the clk side has seen the
    # request fall, because 8 hclk cycles outlast the request synchronizer.
    acknowledged = s.acknowledge and "settle_without_ack" not in variant
    if not s.settled and s.stage == 0 and not acknowledged and not s.synchronized:
        moves.append(release_held("settled", s._replace(settled=True)))

    # clk side
    # The load is one clk edge, so no other clk step falls between its two
    # halves. The halves exist only to expose a committed copy that changes
    # under the load.
    source = WORKING if "load_working" in variant else s.committed
    if s.stage == 1:
        # A held commit is not yet in the copy, so it still waits.
        outstanding = s.outstanding and s.held
        moves.append(("load second half of %s" % source,
                      s._replace(engine_second=source, stage=0, acknowledge=True, pull=False,
                                 outstanding=outstanding)))
    else:
        if s.synchronized != s.request:
            edge = "rise" if s.request else "fall"
            moves.append(("cfg_req %s synchronized" % edge, s._replace(synchronized=s.request)))
        waiting = load_waiting(s)
        hold = any(s.windows) and "no_read_hold" not in variant
        if waiting and not hold:
            moves.append(("load first half of %s" % source, s._replace(engine_first=source, stage=1)))
        if s.acknowledge and not s.synchronized:
            moves.append(("cfg_ack fall", s._replace(acknowledge=False)))
        moves.extend(lane_reads(s, variant, waiting))

    # resets
    if s.hresets < CROSSING_HRESETS:
        committed = 0 if "reset_committed" in variant else s.committed
        moves.append(("hresetn", s._replace(committed=committed, committed_valid=False, request=False,
                                            held=False, wanted=False, acknowledge_seen=False,
                                            settled="no_settle" in variant, hresets=s.hresets + 1,
                                            outstanding=False)))
    if s.resets < CROSSING_RESETS:
        windows = s.windows if "rst_n_keeps_windows" in variant else (False,) * len(s.windows)
        moves.append(("rst_n", s._replace(synchronized=False, engine_first=None, engine_second=None, stage=0,
                                          acknowledge=False, pull="no_pull" not in variant,
                                          reads=((),) * len(s.reads), windows=windows, resets=s.resets + 1)))
    return moves


def lane_reads(state, variant, waiting):
    """Reads of configuration words 0, 1 and 2 by each lane.

    A lane keeps the commits that it has read in this visit. Training and the
    rest of the visit do not touch the crossing, so a lane that has read three
    words of one commit is idle again.
    """
    moves = []
    for lane, reads in enumerate(state.reads):
        value = state.engine_first
        if not reads:
            if value is None and "start_before_valid" not in variant:
                continue
            after = (value,)
            window = True
        else:
            if waiting and "reads_wait_for_load" in variant:
                continue
            after = reads + (value,)
            window = len(after) < 3
        if len(after) == 3 and len(set(after)) == 1:
            after = ()
        name = "lane %d reads word %d of %s" % (lane, len(reads), value)
        moves.append((name, state._replace(reads=swap(state.reads, lane, after),
                                           windows=swap(state.windows, lane, window))))
    return moves


def swap(values, index, value):
    return values[:index] + (value,) + values[index + 1:]


def release_held(name, state):
    if not state.held or state.request or state.acknowledge_seen or not state.settled:
        return name, state
    number = state.commits + 1
    return ("%s, commit %d copied" % (name, number),
            state._replace(held=False, committed=number, committed_valid=True, wanted=True, commits=number))


def crossing_faults(state, variant=()):
    faults = []

    # status
    if state.outstanding and not transfer_reads(state, variant):
        faults.append("TRANSFER reads 0 before the engine holds the last commit")

    # engine and visits
    if state.stage == 0 and state.engine_first != state.engine_second:
        faults.append("engine holds a mixture of commits %s and %s" % (state.engine_first, state.engine_second))
    for value in (state.engine_first, state.engine_second):
        if value is not None and not 1 <= value <= state.commits:
            faults.append("engine holds an uncommitted configuration %s" % value)
    for lane, reads in enumerate(state.reads):
        if None in reads:
            faults.append("lane %d started a visit on an invalid configuration copy" % lane)
        elif len(set(reads)) > 1:
            faults.append("lane %d visit mixes commits %s" % (lane, ", ".join(str(value) for value in reads)))
    return faults


def crossing_covers(before, name, after):
    held = load_waiting(before) and any(before.windows)
    closing = name.startswith("lane") and held and not any(after.windows)
    hits = []
    if load_waiting(after) and any(after.windows):
        hits.append("load held by a window")
    if load_waiting(after) and sum(after.windows) >= 2:
        hits.append("load held by two windows")
    if closing:
        hits.append("last window closes on a held load")
    if name == "commit held" and held:
        hits.append("second commit inside a window")
    if name == "hresetn" and held:
        hits.append("hresetn while a load is held")
    if closing and not before.request:
        hits.append("windows close first after hresetn")
    if name == "cfg_req fall synchronized" and held:
        hits.append("held transfer dropped after hresetn")
    if name == "rst_n" and held:
        hits.append("rst_n while a load is held")
    if " word 0 " in name and before.resets:
        hits.append("visit after rst_n")
    if name == "hresetn" and before.outstanding:
        hits.append("hresetn cancels a commit before its load")
    if name == "rst_n" and before.outstanding:
        hits.append("rst_n before a commit's load")
    if name == "rst_n" and before.commits and not before.outstanding and before.engine_first == before.committed:
        hits.append("rst_n after a commit's load")
    return hits


def path_to(seen, state):
    trace = []
    while seen[state] is not None:
        state, step = seen[state]
        trace.append(step)
    return list(reversed(trace))


def reaching(order, predecessors, goal):
    found = deque(state for state in order if goal(state))
    reached = set(found)
    while found:
        state = found.popleft()
        for before in predecessors.get(state, ()):
            if before not in reached:
                reached.add(before)
                found.append(before)
    return reached


def engine_current(state):
    return not state.committed_valid or (state.stage == 0 and state.engine_first == state.committed)


def explore_crossing(variant=(), lanes=CROSSING_LANES):
    """Breadth-first search of every interleaving of both sides and the lanes.

    A fault ends the search with the shortest trace to it. A variant switches
    off one rule, so that a test can show that the checks catch its loss.
    """
    variant = set(variant)
    start = crossing_start(lanes)
    seen = {start: None}
    order = [start]
    frontier = deque([start])
    predecessors = {}
    loads = set()
    covers = set()
    edges = 0

    # states and safety
    while frontier:
        state = frontier.popleft()
        for name, after in crossing_events(state, variant):
            edges += 1
            covers.update(crossing_covers(state, name, after))
            if name.startswith("load first"):
                loads.add(state)
            if name not in ("hresetn", "rst_n") and not name.startswith("commit"):
                predecessors.setdefault(after, []).append(state)
            if after in seen:
                continue
            seen[after] = (state, name)
            order.append(after)
            faults = crossing_faults(after, variant)
            if faults:
                return CrossingResult(len(seen), edges, faults, path_to(seen, after), covers)
            frontier.append(after)

    # held loads and lost commits
    # A waiting load must be taken at once when no lane is inside its read
    # window. Neither a load nor a commit may depend on a reset or on a later
    # commit to reach the engine, so those steps are left out of the search.
    unloaded = reaching(order, predecessors, lambda state: not load_waiting(state))
    current = reaching(order, predecessors, engine_current)
    found = {}
    for state in order:
        closed = not any(in_window(reads) for reads in state.reads)
        if load_waiting(state) and closed and state not in loads:
            found.setdefault("load waits with every read window closed", state)
        if state not in unloaded:
            found.setdefault("load can wait forever", state)
        if state not in current:
            found.setdefault("a commit never reaches the engine", state)
    faults = list(found)
    trace = path_to(seen, found[faults[0]]) if faults else []
    return CrossingResult(len(seen), edges, faults, trace, covers)
