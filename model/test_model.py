# ============================================================================
# test_model.py
# Self-checks of the reference model and engine scenarios
# ============================================================================

import math
import pathlib
import random
import sys

import numpy as np
import pytest

MODEL = pathlib.Path(__file__).resolve().parent
ROOT = MODEL.parent
sys.path.insert(0, str(MODEL))

import acq_scenarios
import gen_cases
import gen_sine_rom
from acq_engine_model import (CROSSING_COVERS, FRESH, HANDED, LOCKED, PENDING, crossing_events, crossing_start,
                              transfer_reads)
from acq_lane_model import (SINE, LaneConfig, Record, normalize, phase_start, rnd, run_visit, sat, sin_cos,
                            sine_table, unit_taps)
from acq_signal import ChannelSetup, port_stream

CASES = ROOT / "tests" / "cases"


def away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# ----------------------------------------------------------------------------
# Integer helpers and sine table
# ----------------------------------------------------------------------------
def test_rounding_and_saturation():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(-1, 1) == 0
    assert rnd(-2049, 12) == -1
    assert rnd(7, 0) == 7
    assert sat(8192, 14) == 8191
    assert sat(-9000, 14) == -8192
    assert sat(-512, 10) == -512


def test_normalization():
    assert normalize(32767, 6) == 511
    assert normalize(-32768, 6) == -512
    assert normalize(31, 6) == 0
    assert normalize(32, 6) == 1
    assert normalize(-32, 6) == 0
    assert normalize(-33, 6) == -1
    assert normalize(600, 0) == 511
    assert normalize(-40000 >> 1, 15) == -1


def test_sine_table_entries():
    assert len(SINE) == 257
    assert SINE[0] == 0
    assert SINE[128] == 361
    assert SINE[256] == 511
    assert all(a <= b for a, b in zip(SINE, SINE[1:]))
    for j in range(257):
        fraction = 511 * math.sin(2 * math.pi * j / 1024) % 1.0
        assert abs(fraction - 0.5) > 1e-6


def test_quadrants_against_direct_rounding():
    for index in range(1024):
        angle = 2 * math.pi * index / 1024
        assert sin_cos(index) == (away(511 * math.sin(angle)), away(511 * math.cos(angle))), index


def test_sine_rom_file_is_current():
    text = (ROOT / "rtl" / "acq_sine_rom.sv").read_text()
    assert text == gen_sine_rom.rom_text(sine_table())


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
def test_record_words_round_trip():
    generator = random.Random(3)
    for _ in range(200):
        words = [generator.getrandbits(64) for _ in range(20)]
        masked = [word & used for word, used in zip(words, gen_cases.USED_BITS)]
        assert Record.from_words(words).words() == masked


def test_config_words_round_trip():
    config = LaneConfig(mu_cma=31, mu_mma=0, passes=15, cma_passes=9, bin_count=127, cma_r2=0xFFFFF, mma_r2=1,
                        bin_first=-32768, bin_step=32767)
    assert LaneConfig.from_words(config.words()) == config


def test_phase_needs_only_low_stamp_bits():
    generator = random.Random(4)
    for _ in range(1000):
        frequency = generator.randint(-32768, 32767)
        stamp = generator.getrandbits(32)
        assert phase_start(frequency, stamp) == phase_start(frequency, stamp % (1 << 24))


# ----------------------------------------------------------------------------
# Independent NumPy implementation of section 5.3
# ----------------------------------------------------------------------------
def shift_round(values, shift):
    values = np.asarray(values, dtype=np.int64)
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def clip(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def numpy_visit(samples, config, taps, stamp, use_cma, frequency):
    x = np.array(samples, dtype=np.int64)
    w = np.array(taps, dtype=np.int64)
    table = np.array(SINE, dtype=np.int64)
    mu = config.mu_cma if use_cma else config.mu_mma
    accumulator = 0
    rows = []
    for m in range(249):
        window = x[2 * m:2 * m + 16]
        phase = (frequency * stamp + m * 24 * frequency) % (1 << 24)
        index = phase >> 14
        quadrant, offset = divmod(index, 256)
        sine = [table[offset], table[256 - offset], -table[offset], -table[256 - offset]][quadrant]
        cosine = [table[256 - offset], -table[offset], -table[256 - offset], table[offset]][quadrant]
        ai = np.dot(w[:, 0], window[:, 0]) - np.dot(w[:, 1], window[:, 1])
        aq = np.dot(w[:, 0], window[:, 1]) + np.dot(w[:, 1], window[:, 0])
        y = clip(shift_round([ai, aq], 12), 14)
        z = clip(shift_round([y[0] * cosine + y[1] * sine, y[1] * cosine - y[0] * sine], 9), 14)
        squares = z * clip(z, 10)
        if use_cma:
            db = clip(shift_round([squares.sum() - config.cma_r2] * 2, 10), 10)
        else:
            db = clip(shift_round(squares - config.mma_r2, 10), 10)
        e = clip(shift_round(z * db, 8), 14)
        r = clip(shift_round([e[0] * cosine - e[1] * sine, e[1] * cosine + e[0] * sine], 9), 14)
        step_i = shift_round(r[0] * window[:, 0] + r[1] * window[:, 1], mu)
        step_q = shift_round(r[1] * window[:, 0] - r[0] * window[:, 1], mu)
        w = np.stack([clip(w[:, 0] - step_i, 14), clip(w[:, 1] - step_q, 14)], axis=1)
        accumulator = min(accumulator + int(np.abs(squares - config.mma_r2).sum()), (1 << 30) - 1)
        rows.append((int(y[0]), int(y[1]), int(z[0]), int(z[1]), int(r[0]), int(r[1])))
    return [tuple(int(v) for v in tap) for tap in w], rows, min(accumulator >> 12, 65535)


@pytest.mark.parametrize("name", ["loaded_mma", "frequency_negative", "saturate_cma", "saturate_mma"])
def test_model_against_numpy(name):
    case = {case.name: case for case in gen_cases.build_cases()}[name]
    record = Record.from_words(case.loaded_words)
    config = LaneConfig.from_words(case.config.words())
    use_cma = record.pass_index < config.cma_passes
    frequency = case.result.frequency
    taps, rows, metric = numpy_visit(case.samples, config, record.taps, case.stamp, use_cma, frequency)
    result = case.result
    assert result.use_cma == use_cma
    assert result.record.taps == taps
    assert result.metric == metric
    assert [(s.yi, s.yq, s.zi, s.zq, s.ri, s.rq) for s in result.trace] == rows


# ----------------------------------------------------------------------------
# Visit rules and vector files
# ----------------------------------------------------------------------------
def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if not line.startswith("//")]


def test_vector_files_are_current(tmp_path):
    cases = gen_cases.build_cases()
    for case in cases:
        gen_cases.write_case(tmp_path, case)
    names = (CASES / "lane_cases.txt").read_text().splitlines()[1:]
    assert names == [case.name for case in cases]
    for generated in sorted(tmp_path.glob("lane_*.hex")):
        assert generated.read_text() == (CASES / generated.name).read_text(), generated.name


def stored(name):
    return read_hex(CASES / ("lane_%s_store.hex" % name))


def test_visit_rules_in_vectors():
    fresh = stored("fresh_cma")
    assert Record.from_words(fresh).best_taps == Record.from_words(fresh).taps
    assert stored("sweep_end")[20] == 1
    assert Record.from_words(stored("sweep_end")).best_metric == 1200
    assert Record.from_words(stored("sweep_start")).best_metric < 0xFFFF
    assert stored("range_cut")[20] == 1
    assert stored("range_cut_pass")[20] == 0
    assert (Record.from_words(stored("range_cut_pass")).bin, Record.from_words(stored("range_cut_pass")).pass_index) == (20, 1)
    assert Record.from_words(stored("passes_cut")).bin == 4
    assert Record.from_words(stored("saturate_cma")).last_metric == 0xFFFF
    assert any(abs(value) >= 8191 for tap in Record.from_words(stored("saturate_cma")).taps for value in tap)


def test_fresh_visit_ignores_loaded_record():
    stream = port_stream(ChannelSetup(seed=2), 1200)
    config = LaneConfig(mu_cma=11, mu_mma=12, bin_count=2)
    first = run_visit(stream.block(0), config, Record(bin=1, pass_index=3, taps=[(5, 5)] * 16), 77, True)
    second = run_visit(stream.block(0), config, Record(), 77, True)
    assert first.record.words() == second.record.words()
    assert first.record.taps != unit_taps()


@pytest.mark.parametrize("start, passes, bins, after, done", [
    ((2, 0), 3, 5, (2, 1), 0),
    ((2, 2), 3, 5, (3, 0), 0),
    ((4, 2), 3, 5, (0, 0), 1),
    ((3, 6), 2, 5, (4, 0), 0),
    ((20, 0), 1, 6, (0, 0), 1),
])
def test_pass_and_bin_advance(start, passes, bins, after, done):
    config = LaneConfig(passes=passes, cma_passes=1, bin_count=bins)
    record = Record(bin=start[0], pass_index=start[1], best_metric=0)
    result = run_visit([(0, 0)] * 512, config, record, 0, False, keep_trace=False)
    assert (result.record.bin, result.record.pass_index, result.sweep_done) == (after[0], after[1], done)


def test_frozen_step_keeps_taps():
    stream = port_stream(ChannelSetup(seed=2), 1200)
    config = LaneConfig(mu_cma=31, mu_mma=31)
    result = run_visit(stream.block(0), config, Record(), 0, False)
    assert result.record.taps == unit_taps()


# ----------------------------------------------------------------------------
# Scenarios of the second design review
# ----------------------------------------------------------------------------
def test_pending_block_discarded():
    result = acq_scenarios.pending_block()
    assert result["captured"] == 2
    assert result["visits"] == 1
    assert result["frames"] == 1
    assert result["buffers"] == []
    assert result["state"] == HANDED


def test_pending_block_check_sees_a_kept_block():
    assert acq_scenarios.pending_block(("keep_blocks_on_pending",))["buffers"] != []


def test_lock_wait_load_never_waits():
    result = acq_scenarios.lock_wait()
    assert result["held"] > 0
    assert result["lock_waits"] == 0
    assert not result["blocked"]
    assert result["violations"] == []


def test_lock_wait_check_sees_a_waiting_load():
    assert acq_scenarios.lock_wait(("lock_at_load",))["lock_waits"] > 0


def test_fresh_lock_held_by_fresh_visit():
    result = acq_scenarios.fresh_lock()
    assert result["held_fresh"] > 0
    assert result["overlaps"] == []
    assert result["fresh_twice"] == []
    assert result["fresh_visits"] == 9


def test_fresh_lock_check_sees_overlap():
    result = acq_scenarios.fresh_lock(("no_fresh_lock",))
    assert result["overlaps"] != []
    assert result["fresh_twice"] != []


@pytest.mark.parametrize("lanes, least", [(2, 7000), (3, 20_000)])
def test_config_crossing_visits_read_whole_commits(lanes, least):
    result = acq_scenarios.config_crossing(lanes=lanes)
    assert result["faults"] == []
    assert result["trace"] == []
    assert result["states"] > least
    assert result["covers"] == set(CROSSING_COVERS)


@pytest.mark.parametrize("variant, fault", [
    ("no_settle", "mixture of commits"),
    ("commit_during_transfer", "mixture of commits"),
    ("reset_committed", "uncommitted configuration 0"),
    ("load_working", "uncommitted configuration 100"),
    ("no_read_hold", "visit mixes commits"),
    ("start_before_valid", "invalid configuration copy"),
    ("rst_n_keeps_windows", "every read window closed"),
    ("reads_wait_for_load", "wait forever"),
    ("settle_without_ack", "TRANSFER reads 0 before the engine holds"),
    ("no_pull", "never reaches the engine"),
    ("release_1_3_transfer", "TRANSFER reads 0 before the engine holds"),
])
def test_config_crossing_check_sees_each_fault(variant, fault):
    result = acq_scenarios.config_crossing((variant,))
    assert len(result["faults"]) >= 1
    assert any(fault in text for text in result["faults"]), result["faults"]
    assert result["trace"] != []


def test_config_crossing_stale_acknowledge_ends_a_commit_unloaded():
    steps = acq_scenarios.config_crossing(("settle_without_ack",))["trace"]
    copied = max(n for n, step in enumerate(steps) if "copied" in step)
    assert steps.index("hresetn") < copied
    assert steps[-1] == "transfer end"
    assert not any(step.startswith("load") for step in steps[copied:])


def test_config_crossing_load_between_words_mixes_a_visit():
    result = acq_scenarios.config_crossing(("no_read_hold",))
    lane = result["faults"][0].split()[1]
    steps = result["trace"]
    opened = max(n for n, step in enumerate(steps) if step.startswith("lane %s reads word 0" % lane))
    assert any(step.startswith("load first half") for step in steps[opened:])
    assert steps[-1].startswith("lane %s reads word" % lane)
    assert not steps[-1].startswith("lane %s reads word 0" % lane)


def test_config_crossing_stuck_window_after_rst_n():
    steps = acq_scenarios.config_crossing(("rst_n_keeps_windows",))["trace"]
    opened = max(n for n, step in enumerate(steps) if " reads word 0 " in step)
    assert "rst_n" in steps[opened:]


def test_transfer_reading_along_one_commit():
    steps = ["commit 1", "cfg_req rise", "cfg_req rise synchronized", "load first half of 1", "load second half of 1",
             "cfg_req fall", "cfg_req fall synchronized", "cfg_ack fall", "transfer end"]
    state = crossing_start(2)._replace(settled=True)
    readings = []
    readings_1_3 = []
    outstanding = []
    for step in steps:
        state = dict(crossing_events(state, set()))[step]
        readings.append(transfer_reads(state))
        readings_1_3.append(transfer_reads(state, {"release_1_3_transfer"}))
        outstanding.append(state.outstanding)
    assert readings == [True] * 8 + [False]
    assert readings_1_3 == [False] + [True] * 7 + [False]
    assert outstanding == [True] * 4 + [False] * 5


def test_config_crossing_transfer_shows_every_waiting_commit():
    result = acq_scenarios.config_crossing()
    assert result["faults"] == []
    assert result["covers"] == set(CROSSING_COVERS)
    assert {"hresetn cancels a commit before its load", "rst_n before a commit's load",
            "rst_n after a commit's load"} <= result["covers"]


def test_config_crossing_release_1_3_transfer_misses_a_held_commit():
    result = acq_scenarios.config_crossing(("release_1_3_transfer",))
    assert result["faults"] == ["TRANSFER reads 0 before the engine holds the last commit"]
    assert result["trace"] == ["commit held"]


def test_pending_status_frame_sent_then_fresh():
    result = acq_scenarios.pending_status()
    assert result["states"] == [PENDING] * 4
    assert 60_000 <= result["frames"][0] < 60_100
    assert result["after_frame"] == FRESH
    assert result["new_fresh_visits"] >= 1


def test_pending_status_bit_low_at_acceptance():
    result = acq_scenarios.pending_status(rise_again=False)
    assert len(result["frames"]) == 1
    assert result["after_frame"] == LOCKED


def test_pending_status_check_sees_lost_relock():
    assert acq_scenarios.pending_status(("ignore_pending_status",))["after_frame"] == HANDED


def test_carrier_phase_continuous_across_visits():
    result = acq_scenarios.carrier_phase()
    assert result["frequency"] == 3195
    assert all(11_900 < gap < 12_100 for gap in result["gaps"])
    assert all(abs(step) < 5.0 for step in result["steps"]), result["steps"]


def test_carrier_phase_check_sees_block_phase_jump():
    result = acq_scenarios.carrier_phase(("block_phase",))
    for gap, step in zip(result["gaps"], result["steps"]):
        jump = (result["frequency"] * gap % (1 << 24)) / (1 << 24) * 360.0
        expected = (jump + 180.0) % 360.0 - 180.0
        assert abs(step - expected) < 5.0
        assert abs(step) > 45.0
