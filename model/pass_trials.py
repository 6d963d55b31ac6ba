#!/usr/bin/env python3
# ============================================================================
# pass_trials.py
# Lane model trials of the passes a bin
# ============================================================================

import argparse
import json
import pathlib
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from acq_lane_model import LaneConfig, run_visit
from acq_signal import SAMPLE_CYCLES, ChannelSetup, port_stream

# ----------------------------------------------------------------------------
# Trial settings
# ----------------------------------------------------------------------------
BIN_COUNT = 5
VISIT_SPACING = 1000
OFFSET_LIMIT = 3900
CLOCK_HERTZ = 128.65e6


def draw_channel(seed, step_range, fixed_phase):
    # The order of the draws fixes every trial's channel, so it must not change.
    rng = np.random.default_rng(1000 + seed)
    step = int(rng.integers(step_range[0], step_range[1] + 1))
    right = int(rng.integers(0, BIN_COUNT))
    offset = int(rng.integers(-OFFSET_LIMIT, OFFSET_LIMIT + 1))
    first_cycle = int(rng.integers(0, SAMPLE_CYCLES))
    phase = float(rng.uniform(0, 2 * np.pi)) if fixed_phase is None else fixed_phase
    return step, right, offset, first_cycle, phase


def trial(job):
    seed, cma_passes, passes, snr, sweeps, fixed_phase, step_range = job
    step, right, offset, first_cycle, phase = draw_channel(seed, step_range, fixed_phase)
    config = LaneConfig(passes=passes, cma_passes=cma_passes, bin_count=BIN_COUNT,
                        bin_first=offset - right * step, bin_step=step)
    visits = sweeps * BIN_COUNT * passes
    setup = ChannelSetup(seed=seed, offset_units=offset, snr_db=snr, first_cycle=first_cycle, phase=phase)
    stream = port_stream(setup, (visits + 2) * VISIT_SPACING)

    # sweeps back to back, record carried over
    record = None
    ends = []
    first_right = []
    first_wrong = []
    all_wrong = []
    metrics = []
    for visit in range(visits):
        start = visit * VISIT_SPACING
        bin_index = record.bin if record else 0
        result = run_visit(stream.block(start), config, record, stream.cycle(start), record is None,
                           keep_trace=False)
        record = result.record
        if not ends:
            (first_right if bin_index == right else first_wrong).append(result.metric)
        if bin_index != right:
            all_wrong.append(result.metric)
        metrics.append((len(ends), bin_index, result.metric))
        if result.sweep_done:
            ends.append((record.best_bin, record.best_metric))

    return dict(seed=seed, step=step, right=right, offset=offset, ends=ends,
                first_right_min=min(first_right), first_wrong_min=min(first_wrong),
                first_right_last=first_right[-1], all_wrong_min=min(all_wrong), passes=metrics)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cma", type=int, required=True, help="CMA_PASSES")
    parser.add_argument("--passes", type=int, required=True, help="PASSES")
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--trials", type=int, default=24)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--sweeps", type=int, default=1)
    parser.add_argument("--phase", type=float, default=None, help="fixed carrier phase (rad)")
    parser.add_argument("--steps", type=int, nargs=2, default=[600, 1500], help="bin step range (units)")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="JSON results")
    arguments = parser.parse_args()

    last_seed = arguments.first_seed + arguments.trials - 1
    jobs = [(seed, arguments.cma, arguments.passes, arguments.snr, arguments.sweeps, arguments.phase,
             tuple(arguments.steps))
            for seed in range(arguments.first_seed, last_seed + 1)]
    with Pool(arguments.processes) as pool:
        results = pool.map(trial, jobs)

    # first sweep against the carrier's bin
    right = sum(1 for r in results if r["ends"][0][0] == r["right"])
    later = sum(1 for r in results if r["ends"][0][0] > r["right"])
    earlier = sum(1 for r in results if r["ends"][0][0] < r["right"])
    farthest = max(abs(r["ends"][0][0] - r["right"]) for r in results)
    farthest_units = max(abs(r["ends"][0][0] - r["right"]) * r["step"] for r in results)
    farthest_khz = farthest_units * CLOCK_HERTZ / 2 ** 24 / 1e3
    print("CMA_PASSES %d PASSES %d SNR %.0f dB trials %d seeds %d..%d: first sweep right %d, later %d, earlier %d, "
          "farthest %d bins (%d units, %.1f kHz)"
          % (arguments.cma, arguments.passes, arguments.snr, len(results), arguments.first_seed, last_seed,
             right, later, earlier, farthest, farthest_units, farthest_khz))

    settings = {key: value for key, value in vars(arguments).items() if key not in ("out", "processes")}
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(dict(arguments=settings, results=results), handle, indent=1)


if __name__ == "__main__":
    main()
