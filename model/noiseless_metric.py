#!/usr/bin/env python3
# ============================================================================
# noiseless_metric.py
# Pass metric of noiseless 256-QAM blocks
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from acq_lane_model import METRIC_SHIFT, SYMBOLS, TAPS, LaneConfig, Record, run_visit, sat

MMA_R2 = 60880
UNIT = 20
THRESHOLD = 4200
LEVELS = np.arange(-15, 16, 2)

# centre tap that puts every lane output on the grid of UNIT
GRID_TAP = 4104
GRID_SYMBOLS = 264
FROZEN_MU = 31


def rail_dispersion():
    # per-rail |z * sat(z) - MMA_R2|, as the lane forms its metric
    return np.array([abs((UNIT * level) * sat(UNIT * level, 10) - MMA_R2) for level in LEVELS])


def random_blocks(seeds, blocks):
    table = rail_dispersion()
    metrics = []
    for seed in seeds:
        rng = np.random.default_rng(seed)
        index = rng.integers(0, len(LEVELS), size=(blocks, SYMBOLS, 2))
        metrics.append(table[index].sum(axis=(1, 2)) >> METRIC_SHIFT)
    return metrics


def lane_blocks(seed, blocks):
    # The steps are set so small that no tap moves, and the 4104 centre tap
    # makes up for the 511/512 gain of the NCO.
    rng = np.random.default_rng(seed)
    config = LaneConfig(mu_cma=FROZEN_MU, mu_mma=FROZEN_MU, cma_passes=0)
    metrics = []
    for block in range(blocks):
        levels = 2 * rng.integers(0, 16, size=(GRID_SYMBOLS, 2)) - 15
        samples = []
        for n in range(512):
            if n % 2 == 0 and n // 2 < GRID_SYMBOLS:
                samples.append((int(UNIT * levels[n // 2][0]), int(UNIT * levels[n // 2][1])))
            else:
                samples.append((0, 0))
        taps = [(0, 0)] * TAPS
        taps[8] = (GRID_TAP, 0)
        record = Record(taps=list(taps), best_taps=list(taps))
        result = run_visit(samples, config, record, 0, False, keep_trace=True)
        if not all(abs(s.zi) % UNIT == 0 and abs(s.zq) % UNIT == 0 for s in result.trace):
            raise RuntimeError("block %d: lane output off the grid of %d" % (block, UNIT))
        metrics.append(result.metric)
    return np.array(metrics)


def describe(name, metrics):
    return ("%s: blocks %d, metric mean %.1f, std %.1f, min %d, max %d, below %d: %.2f%%"
            % (name, metrics.size, metrics.mean(), metrics.std(), metrics.min(), metrics.max(), THRESHOLD,
               100.0 * np.mean(metrics < THRESHOLD)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--blocks", type=int, default=50000, help="random blocks a seed")
    parser.add_argument("--lane-seed", type=int, default=3)
    parser.add_argument("--lane-blocks", type=int, default=400)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="text report")
    arguments = parser.parse_args()

    # mean over the constellation
    mean_symbol = 2 * np.mean(rail_dispersion())
    lines = ["constellation: dispersion a symbol %.1f, metric a pass %.2f"
             % (mean_symbol, mean_symbol * SYMBOLS / 2 ** METRIC_SHIFT)]

    # random symbols, table metric
    per_seed = random_blocks(arguments.seeds, arguments.blocks)
    for seed, metrics in zip(arguments.seeds, per_seed):
        lines.append(describe("random blocks, seed %d" % seed, metrics))
    lines.append(describe("random blocks, seeds %s" % " ".join(map(str, arguments.seeds)), np.concatenate(per_seed)))

    # lane model with frozen taps
    lines.append(describe("lane model, seed %d" % arguments.lane_seed,
                          lane_blocks(arguments.lane_seed, arguments.lane_blocks)))

    print("\n".join(lines))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
