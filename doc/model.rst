.. ===========================================================================
.. model.rst: reference model and committed weight set
.. ===========================================================================

==============================================
Lescar-RNEQ reference model and weight set
==============================================

1 Design
========

The reference model ``model/rneq_model.py`` computes bit for bit what
Lescar-RNEQ presents on ``sym_data``, what a snapshot writes into the twelve
capture memories, and the master weights that one training round produces
from a held snapshot. It follows the functional specification, sections 2,
3, 5 and 6. All arithmetic is on Python integers, so every sum is exact and
every shift rounds to minus infinity as in the hardware.

The model is built from the functions below.

======================  ==========================================================
Function                Content
======================  ==========================================================
``step``                one recursion step of the three hidden units, with clamp flags
``run_window``          the D+8 steps and eight soft values of one slice window
``run_windows``         the same over an array of windows, for training and SER runs
``window``              samples S(8k-D+i) of slice k, from words n-1, n and n+1
``equalize_word``       windows, states, soft values, levels and ``sym_data`` of a word
``Stream``              cycle by cycle input with idle flush, stream start and snapshot
``capture_words``       the twelve 64-bit memory words that a snapshot stores for a word
``gradient``            the exact sums G of one snapshot
``update_masters``      master weight update with LRATE and saturation
``round_master``        rounding of a master weight to 4 bits
======================  ==========================================================

``Stream`` takes one ``(rx_valid, samples)`` pair per ``clk`` cycle in which
the core can accept a word. It returns the equalized words in arrival order
but does not model the cycle in which their decisions leave. A snapshot tags
the next 256 accepted words. It becomes valid 64 cycles after its 256th word
is accepted, and an idle flush after its first word and before its 256th
marks it aborted.

2 Channel
=========

Training and every error rate in this document use a synthetic PAM4 channel
with the figures below. Symbol levels d are drawn independently and
uniformly from a generator seeded by the run, and the amplitude of level d is
2d-3. The received value before quantization is
r[n] = 0.10 a[n+1] + 1.00 a[n] + 0.40 a[n-1] + 0.15 a[n-2] + noise.

=========================  ===============================================
Figure                     Value
=========================  ===============================================
Amplitudes a               -3, -1, +1, +3
Pre-cursor tap             0.10
Main tap                   1.00
Post-cursor taps           0.40, 0.15
Noise                      Gaussian, sigma 0.20 (nominal)
Quantizer                  6 bits, round to nearest, saturating -32 to 31
Full scale                 +-5.0 (LSB 0.15625)
Nominal sample levels      -19.2, -6.4, +6.4, +19.2 LSB
=========================  ===============================================

About 1% of the samples saturate at sigma 0.20. The network sees one
sample after the decided symbol, so the pre-cursor is kept to a single tap.

3 Training method
=================

``model/train_qat.py train`` trains the network exactly as the hardware
computes it, with D = 3, SCALE 4 and the target (2d-3) LEVEL for LEVEL 32.
Quantization is part of the forward pass of training, and the outputs are
taken from the middle of the input window, as in Kaneda et al., "FPGA
Implementation of Deep Neural Network Based Equalizers for High-Speed PON",
section 2. The channel above is synthetic and is not taken from that paper.

Training runs in two phases on 200,000 symbols. The loss is the mean squared
error of the soft values against their targets.

1. Float phase. Sixteen starts from normal weights (sigma 2) run 800 Adam
   steps at rate 0.05 with batches of 1,024 windows. Weights are continuous
   here, while the states are shifted, floored and clamped as in hardware.
2. Straight-through phase. The six starts with the lowest float loss run
   1,600 more steps at rate 0.02 with the weights rounded to 4 bits in the
   forward pass. The gradient passes the weight rounding and the state floor
   unchanged, scales by 2^-s at the shift and stops where the clamp flag is
   set.
3. Selection. The rounded set with the fewest symbol errors on 200,000 fresh
   symbols is kept.

The starts run in two worker processes. Run ``train-1`` took 86 to 96 s on
two cores of a loaded machine, and a second run of the same command gave the
same weights. Rounds of the hardware trainer (section 7) made the committed
set worse, so the command applies none by default.

4 Committed weight set
======================

``tests/cases/rneq_weights.hex`` comes from run ``train-1``, the command
``python3 model/train_qat.py train --output tests/cases/rneq_weights.hex``
(seed 1). It contains the weights below, numbered as in the specification,
section 2.2.

====  ===========  ======  ======
k     Name         Weight  Master
====  ===========  ======  ======
0     wx0[0]       -6      A000
1     wx1[0]       1       1000
2     wh[0][0]     1       1000
3     wh[0][1]     6       6000
4     wh[0][2]     6       6000
5     b[0]         2       2000
6     wx0[1]       1       1000
7     wx1[1]       -3      D000
8     wh[1][0]     -2      E000
9     wh[1][1]     -2      E000
10    wh[1][2]     6       6000
11    b[1]         7       7000
12    wx0[2]       6       6000
13    wx1[2]       0       0000
14    wh[2][0]     5       5000
15    wh[2][1]     -3      D000
16    wh[2][2]     -1      F000
17    b[2]         7       7000
18    wo[0]        -7      9000
19    wo[1]        0       0000
20    wo[2]        5       5000
21    bo           1       1000
====  ===========  ======  ======

Unit 1 drives no output directly and acts only through the recurrent
weights. The soft values of this set span -89 to +91, so the outer targets
of +-96 are never reached, and units 0 and 2 clamp at about one step in
five.

5 Symbol error rate
===================

Run ``ser-7`` measures the committed set on 1,000,000 fresh symbols (seed 7)
with ``python3 model/train_qat.py ser --run ser-7 --weights
tests/cases/rneq_weights.hex --sigma 0.15 0.2 0.25 0.3``. Of these, 999,984
symbols are decided, because the first and last blocks of eight have no
complete window. Without the equalizer each sample is sliced at -13, 0 and
+13, which are the thresholds -64, 0 and +64 scaled by 6.4 LSB per unit of
amplitude over LEVEL 32 and rounded. The table gives the results.

=====  ==================  ==================
Sigma  Equalized           Unequalized
=====  ==================  ==================
0.15   1.0e-6 (1)          2.835e-1
0.20   9.30e-5 (93)        2.852e-1
0.25   1.003e-3 (1,003)    2.873e-1
0.30   4.42e-3 (4,420)     2.900e-1
=====  ==================  ==================

Error counts are in parentheses. The 1.0e-6 figure rests on one error and
only bounds the rate. The result depends on the training seed. Seeds 2 and 3
of the same command gave 1.88e-4 and 2.46e-4 at sigma 0.20 (runs
``train-2`` and ``train-3``, measured as in ``ser-7``).

6 Register defaults
===================

The reset values of SCALE, LEVEL and the thresholds give a good equalizer
and are recommended as they stand. Each row below is a run of ``train`` with
the option shown (seed 1), measured as in ``ser-7`` at sigma 0.20, and the
thresholds follow LEVEL as -2 LEVEL, 0 and +2 LEVEL.

=========================  ============  ========
Option                     Thresholds    SER
=========================  ============  ========
``--scale 3``              -64, 0, 64    1.80e-4
``--scale 4`` (reset)      -64, 0, 64    9.30e-5
``--scale 5``              -64, 0, 64    8.04e-3
``--level 24``             -48, 0, 48    2.04e-4
``--level 40``             -80, 0, 80    2.74e-4
=========================  ============  ========

SCALE 5 is clearly worse, because most of its weights end at -8 or +7. The
other differences lie within the spread between training seeds (section 5).

LRATE resets to 14, the value that section 7 supports.

7 Hardware trainer rounds
=========================

``model/train_qat.py rounds`` applies training rounds of the specification,
section 6, each on a snapshot of 256 fresh words taken with the current
weights, and counts symbol errors on 200,000 symbols after a number of
rounds. A wrong weight is planted with ``--change K:DELTA``.

Runs ``rounds-1`` and ``rounds-2`` used an earlier update rule, in which the
hidden weights lacked the factor 2^-s of the state's shift. At SCALE 4 they
moved 16 times too fast against the output weights, and training drifted
away from the committed set at LRATE 16 (18 errors became 57) and diverged
at 14 and below. The specification now shifts the hidden weights' update by
LRATE + s. Runs ``rounds-3`` (``--lrate 12 14 16 --rounds 30 --every 10``)
and ``rounds-4`` (the same with ``--change 20:-1``, wo[2] lowered by one)
use that rule. The table gives their error counts after 0, 10, 20 and 30
rounds.

========  =====  ==========================
Run       LRATE  Errors after 0, 10, 20, 30
========  =====  ==========================
rounds-3  12     18, 24, 57, 57
rounds-3  14     18, 18, 18, 18
rounds-3  16     18, 18, 18, 18
rounds-4  12     1164, 566, 61, 47
rounds-4  14     1164, 1164, 222, 222
rounds-4  16     1164, 1164, 1164, 1164
========  =====  ==========================

At LRATE 14 the trainer holds the committed set and repairs a wrong output
weight, so 14 is the reset value. LRATE 12 repairs faster but drifts from a
good set, and 16 is too slow to repair.

8 Cross-check vectors
=====================

``tests/cases/stream_vectors.hex`` and ``tests/cases/stream_expected.hex``
check the RTL against the model. They are made by ``python3
model/train_qat.py vectors --weights tests/cases/rneq_weights.hex
--directory tests/cases`` (seed 11) and read with ``$readmemh``. Their lines
are given below.

=======================  =====================  ======================================
File                     Line                   Bits
=======================  =====================  ======================================
``stream_vectors.hex``   one per ``clk`` cycle  192 ``rx_valid``, 191:0 ``rx_data``
``stream_expected.hex``  one per accepted word  63:0 ``sym_data``
=======================  =====================  ======================================

The stream holds 300 words in 318 cycles. Among the first 75 words a single
idle cycle follows every sixth word. A gap of three cycles before word 150
flushes the stream, and three idle cycles after word 299 flush the last word.
Words 169, 224, 268 and 297 hold uniform random samples to reach the clamps.
``rx_data`` is random in idle cycles. The committed weights must be active,
IDLE must be 2 and the other registers at their reset values, and at least
two idle cycles must precede the first line, so that word 0 starts a stream.

9 Self-tests
============

``python3 model/test_model.py`` (or ``python3 model/rneq_model.py``) runs the
self-tests and prints the number passed and failed. pytest is not installed
on the development machine, and the file also runs under ``python3 -m pytest
model -q`` where it is. The tests cover the cases below.

========================================  ==================================================
Test                                      Cases
========================================  ==================================================
``test_step_sum``                         one step computed by hand
``test_step_shift_rounds_down``           -1 >>> 4 = -1 clamps to 0 with the flag set
``test_step_clamp_high``                  15 and 16 at the shift output, SCALE 0, 1, 2 and 4
``test_output_and_decision``              output sum, decisions at and beside each threshold
``test_rounding``                         0x7FFF, 0x8000, 0x0800, 0x07FF, 0xF800, 0xF7FF
``test_gray_code``                        00, 01, 11, 10 and the placement in ``sym_data``
``test_window_edges``                     samples from words n-1 and n+1 at D = 2, 3 and 5
``test_flush_and_restart``                one idle cycle, a flush and the new stream
``test_idle_register``                    IDLE 3 and 4 against a three-cycle gap
``test_capture_format``                   bit placement in memories 0 to 11
``test_snapshot_indexing_and_abort``      index 0 on the first word, abort by flush
``test_trainer_uniform_error``            6,143 equal terms and the update of bo
``test_trainer_single_term``              one term with e = 2 worked by hand
``test_trainer_clamp_flags``              masking by c(t) and c(t-1)
``test_trainer_lookahead_and_last_step``  sample 32 from word i+1, last step left out
``test_update_saturation``                saturation and the floor of G >>> LRATE
``test_weight_file``                      22 master weights on the 4-bit grid
``test_stream_vectors``                   the committed vectors against the model
========================================  ==================================================

10 Limits
=========

The model does not check latency, bank switching, the weight load sequence,
ownership of the master weights, the register file or BIST. The snapshot
abort window of 64 cycles after the 256th word is taken from the
specification, section 5.2, and is not otherwise confirmed. All error rates
here rest on the synthetic channel of section 2.
