.. ============================================================================
.. model_convergence.rst
.. Blind convergence of the bit-exact lane model
.. ============================================================================

==========================
Model convergence run
==========================

1. Run
======

The bit-exact lane model trains on 256-QAM blocks of 512 T/2 samples with
the arithmetic of the specification's lane section, one visit per block, and
the blocks are taken about 12,000 cycles apart with their true timestamps, as
the engine takes them. The channel has a raised-cosine pulse (roll-off 0.12),
echoes of -15 dB three samples late and -26 dB one sample early, a carrier
offset of 24.5 kHz (3195 in units of 2^-24 turns per cycle) and noise at 30 dB
SNR. The stimulus recipe is the one in the port stimulus section of
tests/cases/README.rst. The run was made with this command.

.. code-block:: text

   python3 model/converge_demo.py                  # 11.9 s
   python3 model/converge_demo.py --seed 6 --lane-only
   python3 model/converge_demo.py --seed 7 --lane-only
   python3 model/converge_demo.py --mu-cma 14 --mu-mma 15 --lane-only

The sweep and step settings of the run are listed below. The right bin of the
lane sweep is bin 1, which matches the offset exactly.

=========== ========== ==========================================================
Setting     Value      Note
=========== ========== ==========================================================
MU_CMA      11         register default, was 14
MU_MMA      12         register default, was 15
CMA_R2      94871      unchanged, levels of 20 a unit
MMA_R2      60880      unchanged
SHIFT       6          unchanged, port level 0.8 x 20 x 2^6 a unit
THRESHOLD   4200       register default, was 2048
BIN_COUNT   3          bins 2395, 3195 and 3995 (step 800, about 6.1 kHz)
PASSES      12         CMA_PASSES 2
=========== ========== ==========================================================

2. Cause and fix
================

With the previous defaults almost every tap correction rounds to zero, so the
equalizer barely moves. The run prints the share for one MMA pass from a fresh
record::

    MMA pass with MU_MMA 12: 42.1% of tap corrections round to 0
    MMA pass with MU_MMA 15: 99.9% of tap corrections round to 0

The steps were raised to MU_CMA = 11 and MU_MMA = 12. The default THRESHOLD
of 2048 cannot be reached by a 256-QAM signal, because the metric of a
noiseless constellation at the scale that CMA_R2 and MMA_R2 set is already
4357 (the mean of ``|pi - R2m|`` + ``|pq - R2m|`` over the 256 points, times 249,
over 4096). THRESHOLD was set to 4200, below every wrong-bin pass of these
runs (the lowest was 4550, seed 6).

The table compares the two settings on seed 5 (three sweeps, taps of the best
pass applied with a frozen step to the next block).

========== ================ ============== ============= ==========================
Setting    Sweep            Best bin       Best metric   Best taps on a new block
========== ================ ============== ============= ==========================
14 / 15    0, 1, 2          2, 1, 2        4778, 4735,   MER 9.3, 18.7, 9.6 dB
                                           4757
11 / 12    0, 1, 2          1, 1, 1        4213, 4115,   MER 22.3, 27.1, 25.3 dB,
                                           4161          SER 0.530, 0.060, 0.148
========== ================ ============== ============= ==========================

3. Results
==========

The lowest pass metric by bin shows the right bin lowest in every sweep.

.. code-block:: text

   sweep bin 0 bin 1 bin 2
       0  4683  4213  4627
       1  4737  4115  4769
       2  4689  4161  4572

The sweep ends of the three seeds follow.

.. code-block:: text

   seed 5  sweep 0 best bin 1, 4213, MER 22.3 dB, SER 0.530
           sweep 1 best bin 1, 4115, MER 27.1 dB, SER 0.060
           sweep 2 best bin 1, 4161, MER 25.3 dB, SER 0.148
   seed 6  sweep 0 best bin 1, 4295, MER 21.5 dB, SER 0.799
           sweep 1 best bin 1, 4156, MER 27.5 dB, SER 0.107
           sweep 2 best bin 1, 4259, MER 24.7 dB, SER 0.134
   seed 7  sweep 0 best bin 1, 4276, MER 22.5 dB, SER 0.839
           sweep 1 best bin 1, 4232, MER 24.9 dB, SER 0.262
           sweep 2 best bin 1, 4211, MER 26.8 dB, SER 0.094

In the same run the transaction-level engine model trained four channels,
whose offsets sit on bins 2, 0, 1 and 1 of bins -800, 0 and 800, for 3,000,000
cycles (579 visits). Every frame carries the right bin, and the scheduler and
context checks of the model reported no violation.

.. code-block:: text

   channel right bin  frame cycle  best bin  best frequency  best stamp
         0         2       439762         2             800      367488
         1         0      1740489         0            -800     1391215
         3         1      1740514         1               0     1511661
         0         2      1923118         2             800     1838976
         2         1      2173229         1               0     1872710

Channel 1 ended its first sweep on the wrong bin 2 with a metric of 4583,
which THRESHOLD rejected. The status bits stay high in this run, so each
channel returns to FRESH after the hand-off time-out, and channel 0 was
acquired twice.

4. Open points
==============

* The taps are partly converged. The best taps reach 21.5 to 27.5 dB MER, and
  their symbol error rate after slicing is 6 to 84%. Passes in the right bin
  stay near 23 to 27 dB MER at 30 dB SNR, which points to MMA self-noise at
  this step size.
* The metric does not follow the equalizer's quality within the right bin.
  In sweep 2 of seed 5 the best pass (visit 87, metric 4161) measured 24.6 dB
  MER over its own symbols, while visit 92 measured 27.5 dB with a metric of
  4447. Right-bin sweeps end
  as low as 4046, below the 4357 of a noiseless constellation, so the metric
  rewards a slightly shrunk or noisy constellation. A decision-directed metric
  would need a change to the arithmetic section and was not made.
* The first sweep met THRESHOLD for none of the three seeds, and seed 7 met
  it in none of its three sweeps. THRESHOLD 4200 rests on three seeds of one
  channel profile.
* Offsets were placed exactly on a bin. Offsets between bins, sample timing
  jitter, other echo profiles and other SNRs were not run.
* The engine model is transaction-level. Its visit, port and judging times are
  estimates, not the RTL's cycle counts.
