#!/usr/bin/env python3
# ============================================================================
# engine_trials.py
# Engine model trials of the passes a bin and THRESHOLD
# ============================================================================

import argparse
import json
import pathlib
import sys
from multiprocessing import Pool

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from acq_engine_model import Configuration, Engine
from acq_signal import SAMPLE_CYCLES, ChannelSetup, port_stream
from pass_trials import BIN_COUNT, draw_channel

STEP_RANGE = (600, 1500)
SHIFT = 6
STATUS_CYCLE = 50


def trial(job):
    seed, cma_passes, passes, snr, threshold, cycles = job
    step, right, offset, first_cycle, phase = draw_channel(seed, STEP_RANGE, None)
    setup = ChannelSetup(seed=seed, offset_units=offset, snr_db=snr, first_cycle=first_cycle, phase=phase)
    stream = port_stream(setup, cycles // SAMPLE_CYCLES + 2000)
    configuration = Configuration(enable=1, bin_first=offset - right * step, bin_step=step, bin_count=BIN_COUNT,
                                  passes=passes, cma_passes=cma_passes, threshold=threshold, shifts=[SHIFT] * 32)

    # channel 0 alone unlocked
    engine = Engine({0: stream})
    engine.commit(0, configuration)
    engine.set_status(STATUS_CYCLE, 0, 1)
    engine.run(cycles)

    ends = [(visit.result.record.best_bin, visit.result.record.best_metric) for visit in engine.visits
            if visit.result is not None and visit.result.sweep_done]
    frames = [((frame.beats[0] >> 48) & 0x7F, frame.accepted) for frame in engine.frames]
    return dict(seed=seed, right=right, step=step, ends=ends, frames=frames, violations=len(engine.violations))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cma", type=int, required=True, help="CMA_PASSES")
    parser.add_argument("--passes", type=int, required=True, help="PASSES")
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--trials", type=int, default=24)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--threshold", type=int, default=0xFFFF)
    parser.add_argument("--cycles", type=int, default=1_000_000)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="JSON results")
    arguments = parser.parse_args()

    last_seed = arguments.first_seed + arguments.trials - 1
    jobs = [(seed, arguments.cma, arguments.passes, arguments.snr, arguments.threshold, arguments.cycles)
            for seed in range(arguments.first_seed, last_seed + 1)]
    with Pool(arguments.processes) as pool:
        results = pool.map(trial, jobs)

    # first frame against the carrier's bin
    sent = [r for r in results if r["frames"]]
    right = sum(1 for r in sent if r["frames"][0][0] == r["right"])
    later = sum(1 for r in sent if r["frames"][0][0] > r["right"])
    print("engine CMA_PASSES %d PASSES %d THRESHOLD %d SNR %.0f dB trials %d (seeds %d..%d), %d cycles: "
          "first frame in %d trials, right bin %d, later bin %d, earlier bin %d"
          % (arguments.cma, arguments.passes, arguments.threshold, arguments.snr, len(results),
             arguments.first_seed, last_seed, arguments.cycles, len(sent), right, later, len(sent) - right - later))
    print("model violations %d" % sum(r["violations"] for r in results))

    settings = {key: value for key, value in vars(arguments).items() if key not in ("out", "processes")}
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(dict(arguments=settings, results=results), handle, indent=1)


if __name__ == "__main__":
    main()
