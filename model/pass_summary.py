#!/usr/bin/env python3
# ============================================================================
# pass_summary.py
# Figures of the pass and engine trial results
# ============================================================================

import argparse
import json
import math
import pathlib
import statistics

THRESHOLD = 4200


def lowest_five_median(values):
    ordered = sorted(values)
    return ordered[0], ordered[len(ordered) // 20], ordered[len(ordered) // 2]


def lane_summary(name, settings, results, settled_sweep):
    sweeps = settings["sweeps"]
    phase = "random" if settings["phase"] is None else "%g rad" % settings["phase"]
    named = [sum(1 for r in results if r["ends"][k][0] == r["right"]) for k in range(sweeps)]
    later = sum(1 for r in results if r["ends"][0][0] > r["right"])
    earlier = sum(1 for r in results if r["ends"][0][0] < r["right"])
    lines = ["%s: lane CMA_PASSES %d PASSES %d SNR %.0f dB phase %s steps %d..%d trials %d sweeps %d"
             % (name, settings["cma"], settings["passes"], settings["snr"], phase, settings["steps"][0],
                settings["steps"][1], len(results), sweeps),
             "  carrier's bin named by sweep %s, first sweep later %d, earlier %d"
             % (" ".join(map(str, named)), later, earlier)]

    # first sweep end below THRESHOLD sends the frame
    sent_by_sweep = [0] * sweeps
    sent_wrong = 0
    for r in results:
        below = [k for k, end in enumerate(r["ends"]) if end[1] < THRESHOLD]
        if below:
            sent_by_sweep[below[0]] += 1
            sent_wrong += r["ends"][below[0]][0] != r["right"]
    sent = sum(sent_by_sweep)
    lines.append("  THRESHOLD %d: frame within %d sweeps %d (right %d, wrong %d), by sweep %s"
                 % (THRESHOLD, sweeps, sent, sent - sent_wrong, sent_wrong, " ".join(map(str, sent_by_sweep))))

    # pass metrics by bin
    wrong_ends = [end[1] for r in results for end in r["ends"] if end[0] != r["right"]]
    lines.append("  lowest wrong-bin pass %d, lowest best metric of a sweep ending on a wrong bin %s"
                 % (min(r["all_wrong_min"] for r in results), min(wrong_ends) if wrong_ends else "none"))
    right_metrics = [metric for r in results for sweep, bin_index, metric in r["passes"]
                     if sweep >= settled_sweep - 1 and bin_index == r["right"]]
    wrong_metrics = [metric for r in results for sweep, bin_index, metric in r["passes"] if bin_index != r["right"]]
    if right_metrics:
        lines.append("  carrier's bin from sweep %d, %d passes: lowest %d, 5%% %d, median %d"
                     % ((settled_sweep, len(right_metrics)) + lowest_five_median(right_metrics)))
    else:
        lines.append("  carrier's bin from sweep %d: no passes in %d sweeps" % (settled_sweep, sweeps))
    lines.append("  wrong bins, %d passes: lowest %d, 5%% %d, median %d"
                 % ((len(wrong_metrics),) + lowest_five_median(wrong_metrics)))
    return lines


def engine_summary(name, settings, results):
    sent = [r for r in results if r["frames"]]
    right = sum(1 for r in sent if r["frames"][0][0] == r["right"])
    later = sum(1 for r in sent if r["frames"][0][0] > r["right"])
    frames = sum(len(r["frames"]) for r in results)
    right_frames = sum(1 for r in results for frame in r["frames"] if frame[0] == r["right"])
    lines = ["%s: engine CMA_PASSES %d PASSES %d THRESHOLD %d SNR %.0f dB trials %d cycles %d"
             % (name, settings["cma"], settings["passes"], settings["threshold"], settings["snr"], len(results),
                settings["cycles"]),
             "  first frame in %d trials, right bin %d, later %d, earlier %d"
             % (len(sent), right, later, len(sent) - right - later)]
    if sent:
        # halves round up
        median = math.floor(statistics.median(r["frames"][0][1] for r in sent) + 0.5)
        lines.append("  first frame accepted at cycle %d (median)" % median)
    lines.append("  frames %d, of the carrier's bin %d, model violations %d"
                 % (frames, right_frames, sum(r["violations"] for r in results)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=pathlib.Path, nargs="+", help="JSON of pass_trials.py or engine_trials.py")
    parser.add_argument("--settled-sweep", type=int, default=3, help="first sweep of the carrier's bin metrics")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="text report")
    arguments = parser.parse_args()

    lines = []
    for path in arguments.results:
        content = json.loads(path.read_text())
        settings = content["arguments"]
        if "threshold" in settings:
            lines += engine_summary(path.name, settings, content["results"])
        else:
            lines += lane_summary(path.name, settings, content["results"], arguments.settled_sweep)

    print("\n".join(lines))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
