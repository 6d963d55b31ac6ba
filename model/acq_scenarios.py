# ============================================================================
# acq_scenarios.py
# Scenarios that settle the engine's ordering rules
# ============================================================================

import numpy as np

from acq_engine_model import CHANNELS, CROSSING_LANES, FRESH, Configuration, Engine, explore_crossing
from acq_lane_model import LaneConfig, run_visit
from acq_signal import ChannelSetup, offset_units, port_stream

SPACING = 1000


def channel_streams(channels, samples, seed=40):
    return {c: port_stream(ChannelSetup(seed=seed + c, first_cycle=5 * c, offset_units=0), samples)
            for c in channels}


def quick_configuration(**changes):
    values = dict(enable=1, bin_count=1, passes=1, cma_passes=1, threshold=0xFFFF, timeout=255)
    values.update(changes)
    return Configuration(**values)


def channel_buffers(engine, c):
    return [(lane.index, index) for lane in engine.lanes for index in (0, 1)
            if lane.buffers[index] is not None and lane.buffers[index].channel == c]


# ----------------------------------------------------------------------------
# Pending block: a block captured before the sweep passes is discarded
# ----------------------------------------------------------------------------
def pending_block(variant=()):
    """One channel, one bin of one pass, so its first visit ends a sweep that
    passes. Its next block is captured while that visit trains."""
    engine = Engine(channel_streams([0], 12 * SPACING), variant=variant)
    engine.commit(0, quick_configuration())
    engine.set_status(20, 0, 1)
    engine.run(100_000)
    captured = sum(1 for cycle, text in engine.log if text.startswith("lane") and "captured channel 0" in text)
    return dict(frames=len(engine.frames), visits=len(engine.visits), captured=captured,
                buffers=channel_buffers(engine, 0), state=engine.channels[0].state, violations=engine.violations)


# ----------------------------------------------------------------------------
# Lock wait and fresh lock: the context lock
# ----------------------------------------------------------------------------
def crowded_engine(variant, channels=9, cycles=160_000):
    """More unlocked channels than lanes, so that two lanes hold one channel in turn."""
    engine = Engine(channel_streams(range(channels), cycles // 12 + 2 * SPACING), variant=variant)
    engine.commit(0, quick_configuration(bin_count=3, passes=2, threshold=0))
    for c in range(channels):
        engine.set_status(30, c, 1)
    engine.run(cycles)
    return engine


def lock_wait(variant=()):
    engine = crowded_engine(variant)
    held = [entry for entry in engine.held_for_lock]
    return dict(held=len(held), lock_waits=engine.lock_waits, blocked=engine.blocked_ports(),
                visits=sum(1 for visit in engine.visits if visit.stored), violations=engine.violations)


def fresh_lock(variant=()):
    engine = crowded_engine(variant)
    held_fresh = [entry for entry in engine.held_for_lock if entry[3] == FRESH]
    overlaps = [text for cycle, text in engine.violations if "before the stores" in text]
    fresh_twice = [c for c in range(CHANNELS) if sum(1 for visit in engine.visits if visit.channel == c and visit.fresh) > 1]
    fresh_visits = sum(1 for visit in engine.visits if visit.fresh)
    return dict(held_fresh=len(held_fresh), overlaps=overlaps, fresh_visits=fresh_visits, fresh_twice=fresh_twice,
                visits=sum(1 for visit in engine.visits if visit.stored), violations=engine.violations)


# ----------------------------------------------------------------------------
# Configuration crossing
# ----------------------------------------------------------------------------
def config_crossing(variant=(), lanes=CROSSING_LANES):
    result = explore_crossing(variant, lanes)
    return dict(states=result.states, edges=result.edges, faults=result.faults, trace=result.trace,
                covers=result.covers)


# ----------------------------------------------------------------------------
# Pending status: status changes while a frame is pending
# ----------------------------------------------------------------------------
def pending_status(variant=(), rise_again=True):
    """res_ready is held low from cycle 10,000 to 60,000. The channel's sweep
    passes near cycle 18,500, and its status bit falls at 30,000 and, with
    rise_again, rises at 40,000."""
    stall = (10_000, 60_000)
    engine = Engine(channel_streams([0], 12 * SPACING), variant=variant,
                    ready=lambda cycle: not stall[0] <= cycle < stall[1])
    engine.commit(0, quick_configuration())
    engine.set_status(20, 0, 1)
    engine.set_status(30_000, 0, 0)
    if rise_again:
        engine.set_status(40_000, 0, 1)
    states = []
    for cycle in (25_000, 35_000, 45_000, 59_000):
        engine.run(cycle)
        states.append(engine.channels[0].state)
    engine.run(60_100)
    after_frame = engine.channels[0].state
    engine.run(100_000)
    fresh_visits = [visit for visit in engine.visits if visit.fresh and visit.issued > 60_000]
    return dict(states=states, frames=[frame.accepted for frame in engine.frames], after_frame=after_frame,
                new_fresh_visits=len(fresh_visits), violations=engine.violations)


# ----------------------------------------------------------------------------
# Carrier phase across visits
# ----------------------------------------------------------------------------
def block_phase(stream, start, trace, symbols):
    z = np.array([symbol.zi + 1j * symbol.zq for symbol in trace])
    index = start // 2 + np.arange(len(trace)) + 4
    sent = stream.symbols[index]
    return [float(np.degrees(np.angle(np.vdot(sent[part], z[part])))) for part in symbols]


def carrier_phase(variant=(), visits=14, seed=9):
    """A 24.5 kHz offset on its own bin, blocks 11,976 to 12,048 cycles apart.

    Returns, for each pair of visits, the constellation angle against the sent
    symbols over the last 40 symbols of visit n and the first 40 of visit n+1.
    With variant "block_phase" the NCO starts each block at phase 0.
    """
    frequency = round(offset_units(24.5e3))
    gaps = [998, 1000, 1002, 1004]
    starts = [0]
    for visit in range(1, visits):
        starts.append(starts[-1] + gaps[visit % len(gaps)])
    stream = port_stream(ChannelSetup(seed=seed, offset_units=frequency, first_cycle=640), starts[-1] + 2 * SPACING)
    config = LaneConfig(mu_cma=11, mu_mma=12, passes=15, cma_passes=2, bin_count=1, bin_first=frequency)
    windows = (slice(209, 249), slice(0, 40))

    record = None
    ends = []
    begins = []
    for start in starts:
        stamp = stream.cycle(start)
        reference = 0 if "block_phase" in variant else None
        result = run_visit(stream.block(start), config, record, stamp, record is None, phase_reference=reference)
        record = result.record
        end, begin = block_phase(stream, start, result.trace, windows)
        ends.append(end)
        begins.append(begin)

    steps = []
    for visit in range(visits - 1):
        step = (begins[visit + 1] - ends[visit] + 180.0) % 360.0 - 180.0
        steps.append(step)
    return dict(frequency=frequency, gaps=[12 * (b - a) for a, b in zip(starts, starts[1:])], steps=steps,
                ends=ends, begins=begins)
