.. ============================================================================
.. model_passes.rst
.. Passes a bin and THRESHOLD in the reference model
.. ============================================================================

==============================
Model passes and threshold run
==============================

1. Run
======

The runs measure how many passes a bin a sweep needs to name the carrier's
bin, and where THRESHOLD lies against the metrics of converged and wrong-bin
passes. Every trial trains one channel with the bit-exact lane model
(``run_visit`` of model/acq_lane_model.py) on blocks from model/acq_signal.py:
256-QAM, raised-cosine pulse, the echoes of the model convergence run
(-15 dB three samples late, -26 dB one sample early), 30 dB SNR, shift 6 and
the default MU_CMA 11, MU_MMA 12, CMA_R2 94871 and MMA_R2 60880. Trial n draws
from numpy's ``default_rng(1000 + n)``, in this order, a bin step of 600 to
1500 units (2^-24 turns per cycle), the carrier's bin among five, a carrier
offset of -3900 to 3900 units (the carrier lies exactly on its bin), a first
sample cycle of 0 to 11 and a carrier phase of 0 to 2 pi, and uses seed n for
its symbols and noise.

The lane runs train blocks 1000 samples (12,000 cycles) apart with their true
timestamps, for five sweeps from a fresh record. The engine runs give the same
channel to the transaction-level engine model (model/acq_engine_model.py),
which takes the blocks at the scheduler's times and judges each sweep end,
with THRESHOLD 65535 (the first sweep sends the frame) or 4200 over
10,000,000 cycles. Seeds 1 to 96 were run at each setting, four trials at a
time. The runs were made with model/pass_trials.py (lane model),
model/engine_trials.py (engine model) and model/noiseless_metric.py (noiseless
pass metric) by the commands below, and model/pass_summary.py takes the
figures of the tables from their results. The four engine runs over 10,000,000
cycles took 10.5 minutes together, and every other run less than a minute.

.. code-block:: text

   out=build/model_passes

   # lane and engine models, first table and pass metrics
   python3 model/pass_trials.py --cma 1 --passes 1 --trials 96 --sweeps 5 --out $out/lane_1_1.json
   python3 model/pass_trials.py --cma 1 --passes 3 --trials 96 --sweeps 5 --out $out/lane_1_3.json
   python3 model/pass_trials.py --cma 2 --passes 8 --trials 96 --sweeps 5 --out $out/lane_2_8.json
   python3 model/pass_trials.py --cma 2 --passes 15 --trials 96 --sweeps 5 --out $out/lane_2_15.json
   python3 model/engine_trials.py --cma 1 --passes 1 --trials 96 --cycles 200000 --out $out/engine_1_1.json
   python3 model/engine_trials.py --cma 1 --passes 3 --trials 96 --cycles 400000 --out $out/engine_1_3.json
   python3 model/engine_trials.py --cma 2 --passes 8 --trials 96 --cycles 1000000 --out $out/engine_2_8.json
   python3 model/engine_trials.py --cma 2 --passes 15 --trials 96 --cycles 1500000 --out $out/engine_2_15.json
   for setting in "1 1" "1 3" "2 8" "2 15"; do
       set -- $setting
       python3 model/engine_trials.py --cma $1 --passes $2 --trials 96 --threshold 4200 --cycles 10000000 \
           --out $out/engine_$1_$2_4200.json
   done

   # carrier phase at 60 dB SNR
   for phase in 0 0.2 0.4 0.6 0.785 1.0 1.2 1.4; do
       python3 model/pass_trials.py --cma 2 --passes 8 --snr 60 --trials 24 --phase $phase --out $out/phase_$phase.json
   done
   python3 model/pass_trials.py --cma 2 --passes 8 --snr 60 --trials 48 --sweeps 3 --phase 0.3 --out $out/phase_2_8.json
   python3 model/pass_trials.py --cma 1 --passes 3 --snr 60 --trials 48 --sweeps 3 --phase 0.3 --out $out/phase_1_3.json
   python3 model/pass_trials.py --cma 2 --passes 8 --snr 60 --trials 48 --sweeps 3 --out $out/snr60_2_8.json
   python3 model/pass_trials.py --cma 1 --passes 3 --snr 60 --trials 48 --sweeps 3 --out $out/snr60_1_3.json

   # bins 200 to 400 units apart, noiseless metric, summary
   python3 model/pass_trials.py --cma 2 --passes 8 --trials 48 --sweeps 3 --steps 200 400 --out $out/steps_200_400.json
   python3 model/noiseless_metric.py --seeds 1 2 --blocks 50000 --out $out/noiseless.txt
   python3 model/pass_summary.py $out/*.json --out $out/summary.txt

2. Results
==========

The table gives the share of first sweeps that named the carrier's bin, and
the frames at THRESHOLD 4200.

========== ====== ============ ============== ============ ====================
CMA_PASSES PASSES Lane model,  Engine model,  Frames at    First frame, median
                  first sweep  first sweep    4200 (right) (cycles)
========== ====== ============ ============== ============ ====================
1          1      35 of 96     37 of 96       16 (16)      1,749,228
1          3      43 of 96     40 of 96       96 (96)      2,350,144
2          8      57 of 96     59 of 96       96 (96)      2,410,215
2          15     78 of 96     76 of 96       96 (96)      2,710,703
========== ====== ============ ============== ============ ====================

A first sweep that missed named a later bin more often than an earlier one,
and up to four bins away.

.. code-block:: text

   CMA_PASSES 1 PASSES 3 SNR 30 dB trials 96 seeds 1..96: first sweep right 43, later 30, earlier 23, farthest 4 bins (5892 units, 45.2 kHz)
   CMA_PASSES 2 PASSES 8 SNR 30 dB trials 96 seeds 1..96: first sweep right 57, later 26, earlier 13, farthest 4 bins (4552 units, 34.9 kHz)
   engine CMA_PASSES 2 PASSES 8 THRESHOLD 4200 SNR 30 dB trials 96 (seeds 1..96), 10000000 cycles: first frame in 96 trials, right bin 96, later bin 0, earlier bin 0

The status bit stays high, so a channel is acquired again after each hand-off
time-out. All 54, 288, 277 and 270 frames of the four settings carried the
carrier's bin. Over five sweeps of the lane runs the carrier's bin was named
by 35, 36, 41, 42 and 35 sweeps of 96 at one pass a bin, and by 78, 91, 94, 96
and 96 at two CMA and 13 MMA passes.

The carrier phase decides most of the misses. The table gives the lane
model's first sweeps at two CMA and six MMA passes, 60 dB SNR, with the phase
fixed (24 trials each, seeds 1 to 24).

=============== === === === === ===== === === ===
Phase (rad)     0   0.2 0.4 0.6 0.785 1.0 1.2 1.4
=============== === === === === ===== === === ===
Carrier's bin   24  23  18  8   0     0   19  24
=============== === === === === ===== === === ===

At the signal model's default phase of 0.3 rad, 47 of 48 first sweeps named
the carrier's bin at two CMA and six MMA passes, and 40 of 48 at one CMA and
two MMA passes. With a random phase at 60 dB SNR the figures were 26 and 20 of
48, close to those at 30 dB.

The metrics of the lane runs at two CMA and 13 MMA passes follow.

============================================== ======== ======= =======
Passes                                         Lowest   5%      Median
============================================== ======== ======= =======
carrier's bin, sweeps 3 to 5 (4,320 passes)    4015     4191    4376
wrong bins, all sweeps (28,800 passes)         4416     4664    4833
============================================== ======== ======= =======

With bins 200 to 400 units apart (two CMA and six MMA passes, 48 trials, three
sweeps) the lowest wrong-bin pass was 4281, and no sweep end below 4200 named a
wrong bin.

A noiseless 256-QAM block with levels of 20 a unit gives a dispersion of 71,680
a symbol on average, which is 4357.5 a pass of 249 symbols. Over 100,000 random
blocks (two seeds) the pass metric had a mean of 4357, a standard deviation of
102 and 6.2% of blocks below 4200. The lane model, run with a frozen step and a
centre tap of 4104 that puts every output on the 20 a unit grid, gave a mean of
4356 over 400 blocks.

3. Cause
========

CMA passes converge the equalizer without regard to the carrier phase, and the
MMA passes then turn the constellation onto the axes. The turn is slowest with
the constellation about 45 degrees off the axes, so the carrier's bin can end
its passes with a high metric. A later bin starts from taps that trained
longer, so its metric can fall below that of the carrier's bin. The best metric
of such a sweep is that of a wrong bin, above THRESHOLD 4200 in every trial, so
the sweep is rejected and the next starts from the trained taps. One pass a bin
uses CMA alone at the default CMA_PASSES of 1, so no pass turns the
constellation, and few sweeps reach THRESHOLD.

4. Open points
==============

* The engine model is transaction-level, and the RTL was not run on these
  trials.
* One echo profile was run, at 30 and 60 dB SNR. Offsets between bins and
  several unlocked channels were not run.
* The gap between a converged carrier's bin and the lowest wrong bin is small
  (median 4376 against 4416), and the wrong bins come nearer with closer
  bins, so THRESHOLD depends on the bin step as well as the signal's scale.
