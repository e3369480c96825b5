.. ===========================================================================
.. specification.rst: Lescar-RNEQ functional specification
.. ===========================================================================

=====================================
Lescar-RNEQ functional specification
=====================================

1 Design
========

Lescar-RNEQ is the recurrent neural equalizer of one lane of an eight-lane
400G PAM4 optical module DSP. It accepts 32 six-bit samples per valid cycle
of a 1.0 GHz core clock, equalizes them in four identical slice partitions
and presents 32 PAM4 decisions (64 bits) per cycle. A snapshot and training
path fine-tunes the weights in the field, an AHB-Lite port on the fabric
clock loads them offline, and full scan, memory BIST and an IEEE 1149.1 TAP
give production test. The kit is ASAP7.

The design has two levels. The slice ``rneq_slice`` is hardened once and
placed four times (``u_slice0`` to ``u_slice3``). The top ``rneq_top``
holds the slices, the window and slicer data path, capture, trainer, weight
control, register file, AHB slave, TAP and BIST controller, and four of the
twelve ``fakeram_256x64`` memories.

The sizing parameter is ``WARMUP_STEPS`` (written D below), legal from 2 to
5. Its value is recorded in the run records with the cell count that chose
it. Every figure below that depends on it is given as a formula. A build at
another depth sets the define ``RNEQ_WARMUP_STEPS``, which gives the default
of ``WARMUP_STEPS`` in both ``rneq_top`` and ``rneq_slice``, because the
hardened slices take no parameter override. ``rneq_top`` stops a simulation
in which its parameter alone differs from the define.

2 Numbers
=========

2.1 Formats
-----------

The table gives every number format of the data path. Signed values are
two's complement.

================  =======  ========  ==============================
Quantity          Bits     Signed    Range
================  =======  ========  ==============================
sample x          6        yes       -32 to 31
weight w          4        yes       -8 to 7
hidden state h    4        no        0 to 15
pre-activation a  11       yes       -1024 to 1023 (never exceeded)
soft value y      10       yes       -512 to 511 (never exceeded)
master weight m   16       yes       -32768 to 32767, Q3.12
================  =======  ========  ==============================

2.2 Weight set
--------------

A weight set has 22 weights, numbered k as in the table. Hidden unit u
(0 to 2) owns weights 6u to 6u+5.

=======  ===========  ==============================================
k        Name         Use
=======  ===========  ==============================================
6u+0     wx0[u]       input weight on sample x[t]
6u+1     wx1[u]       input weight on sample x[t+1]
6u+2     wh[u][0]     recurrent weight on h[0](t-1)
6u+3     wh[u][1]     recurrent weight on h[1](t-1)
6u+4     wh[u][2]     recurrent weight on h[2](t-1)
6u+5     b[u]         hidden bias, in units of 16
18+i     wo[i]        output weight on h[i], i = 0 to 2
21       bo           output bias, in units of 16
=======  ===========  ==============================================

2.3 Recursion step
------------------

Step t (0 to D+7) of a window reads window samples x[t] and x[t+1] and the
state h(t-1) of the previous step. The state before step 0 is zero. Each
hidden unit u computes

.. code-block:: text

   a[u](t) = wx0[u]*x[t] + wx1[u]*x[t+1]
           + wh[u][0]*h[0](t-1) + wh[u][1]*h[1](t-1) + wh[u][2]*h[2](t-1)
           + 16*b[u]
   v       = a[u](t) >>> s              (arithmetic shift, rounds to minus infinity)
   h[u](t) = min(max(v, 0), 15)
   c[u](t) = 1 when v < 0 or v > 15, else 0

where s is the SCALE register (0 to 7). c is the clamp flag. All sums are
exact. Steps 0 to D-1 only warm up the state. Step D+j (j = 0 to 7) feeds
output layer j. A SCALE write while words are in flight can give each step
of those words either the old or the new shift.

2.4 Output layer and decision
-----------------------------

Output layer j computes the soft value of symbol 8k+j of slice k:

.. code-block:: text

   y[j] = wo[0]*h[0](D+j) + wo[1]*h[1](D+j) + wo[2]*h[2](D+j) + 16*bo

The top slices each soft value against the three signed 10-bit thresholds
THRESH_LO, THRESH_MID and THRESH_HI:

.. code-block:: text

   d = (y >= THRESH_LO) + (y >= THRESH_MID) + (y >= THRESH_HI)

The level d (0 to 3) is sent Gray coded on two bits of ``sym_data``:
d = 0, 1, 2, 3 gives 00, 01, 11, 10. Symbol i of a word (0 to 31) is on
``sym_data[2i+1:2i]``. A threshold write while words are in flight slices
each word with either the old or the new thresholds.

3 Stream and windows
====================

3.1 Words and windows
---------------------

Word n carries samples s[n][0..31], sample 0 first in time, sample i on
``rx_data[6i+5:6i]``. Symbol i of a word is the decision for sample i.
Slice k (0 to 3) equalizes symbols 8k to 8k+7. Its window is

.. code-block:: text

   x[i] = S(8k - D + i),  i = 0 to D+8

where S(p) is s[n][p] for 0 <= p <= 31, s[n-1][p+32] for p < 0, and
s[n+1][0] for p = 32. Output step D+j therefore reads samples 8k+j and
8k+j+1, so every output symbol sits D samples from the window's start and
one from its end.

3.2 Stream start and idle flush
-------------------------------

A word is accepted in each cycle in which ``rx_valid`` is high and the core
domain is out of reset. Word n is equalized when word n+1 is accepted. If no
word is accepted for IDLE consecutive cycles after word n (the IDLE
register, default 2), word n is equalized with s[n+1][0] taken as zero and
the stream ends. A stream starts at the first word after reset or after a
flush, and samples before that word are taken as zero. A flush also aborts a
running snapshot (section 5.2). An IDLE write applies at once, also to a
word that already waits for its successor, which is flushed when its idle
cycles reach the new value.

3.3 Latency and throughput
--------------------------

At full rate the decisions of word n are presented 2D + 23 cycles after the
cycle in which word n is presented on ``rx_data`` with ``rx_valid`` high
(29 cycles at D = 3). The latency is the index of the ``clk`` edge that
samples ``sym_valid`` high with the decisions of word n less the index of
the edge that samples ``rx_valid`` for word n. In general it is 2D + 23
plus the gap after word n, which is at most IDLE because a flush ends the
gap. The requirement is at most 2D + 27 cycles (31 at D = 2, 33 at D = 3),
so it holds for every word while IDLE is at most 4.

``sym_valid`` is high for exactly one cycle for each accepted word, and
decisions leave in the order the words arrived. Throughput at full rate is
32 symbols per cycle.

4 Weights
=========

4.1 Banks and bank tag
----------------------

Every slice holds two banks of the 4-bit weight set. Each window carries a
bank tag that selects the bank for every step of that window, so a bank
switch takes effect at exactly one word boundary in all four slices. After
reset both banks hold zeros and bank 0 is active.

4.2 Master weights and rounding
-------------------------------

The 22 master weights are 16-bit signed values in Q3.12, so the 4-bit
weight sits at bits 15:12. A master weight is rounded to 4 bits as

.. code-block:: text

   w = min(max((m + 2048) >>> 12, -8), 7)

which gives +7 for 0x7FFF and never -8 from a positive value. After reset
the master weights are zero.

4.3 Loading a bank
------------------

Only the weight controller writes a bank. A load rounds the 22 master
weights, writes them over the load bus into the inactive bank of all four
slices (one weight per cycle), and then requests a switch that names the
bank just written. The switch sets the bank tag of the next accepted word.
The old bank is still read by windows in flight, so a drain of 64 cycles
follows the switch request, and the old bank is not written before it ends.
The drain counts cycles, not words, so a switch also completes without
traffic. A load started while a switch drains waits for the drain. The active bank therefore
always holds the rounded master weights once a load has switched.

4.4 Ownership of the master weights
-----------------------------------

The master weights have one owner at a time: none, the trainer or AHB.

* AHB takes ownership at its first master weight write or at a COMMIT while
  the owner is none, and keeps it until its COMMIT has loaded, switched and
  drained.
* The trainer takes ownership when a snapshot starts with AUTO_TRAIN set,
  or when a TRAIN command starts, and keeps it until its load has switched
  and drained, or until the snapshot is aborted.

While the trainer owns the weights, AHB master weight writes and COMMIT get
an ERROR response and change nothing. While AHB owns them, a SNAPSHOT with
AUTO_TRAIN set and a TRAIN command get an ERROR response. A second COMMIT
while a COMMIT is loading, switching or draining gets an ERROR response.
Only complete sets therefore become active.

5 Snapshot and capture
======================

5.1 Capture memories
--------------------

A snapshot captures 256 consecutive words into twelve 256 x 64 memories at
the word's index i (0 to 255) in the snapshot. The table gives their
contents and numbers. Unused bits are written as zero.

======  ==========  =====================================================
Number  Place       Bits at index i
======  ==========  =====================================================
0       top         ``rx_data[63:0]`` of word i
1       top         ``rx_data[127:64]`` of word i
2       top         ``rx_data[191:128]`` of word i
3       top         ``sym_data[63:0]`` of word i
4+2k    slice k, A  bits 8j+3:8j h[0](D+j), bits 8j+7:8j+4 h[1](D+j)
5+2k    slice k, B  bits 4j+3:4j h[2](D+j), bits 32+3j+u c[u](D+j)
======  ==========  =====================================================

5.2 Snapshot sequence
---------------------

A SNAPSHOT command tags the next 256 accepted words with the capture tag.
The first of them also carries a first-word tag. Tags travel through the
pipeline with the data, and each writer (top samples, top decisions, each
slice) loads address 0 on the first-word tag and advances its own address
counter on each tagged word, so every writer stores word i at index i
whatever happened before. A SNAPSHOT command while the load, switch or drain
of a COMMIT is in progress waits for it to end. While the trainer's own
load, switch or drain is in progress it gets an ERROR response, because
training runs until its drain ends. The snapshot is complete 64 cycles after
its 256th word is accepted, and a complete snapshot is held until the next
SNAPSHOT, a COMMIT or a BIST run. A snapshot that starts with no traffic
waits for its words or for an ABORT.

An ABORT command, or an idle flush after the first tagged word and before
the 256th, ends a running snapshot. Words already tagged still complete
their writes, no more words are tagged, and the snapshot stays busy for 64
cycles. An ABORT while the snapshot waits for a drain ends it at once. The
snapshot is then marked aborted and is not valid for training. An ABORT in
the 64 cycles after the 256th word also marks the snapshot aborted, which
still ends 64 cycles after that word.

A snapshot without AUTO_TRAIN and a COMMIT may overlap. The COMMIT loads at
once and its switch waits for the snapshot to end. The snapshot then ends
not valid, because its words used the old set, and it is not marked
aborted.

6 Trainer
=========

6.1 Error and gradient
----------------------

Training uses the held snapshot and the active weights W, which are the
rounded master weights while the trainer owns them. For every index i, slice
k and output step t = D+j with j = 2 to 7, except the step with i = 255,
k = 3 and j = 7 (its look-ahead sample belongs to an uncaptured word), it
computes the terms below. h(t), h(t-1), h(t-2), c(t) and c(t-1) are the
captured states and clamp flags of output steps j, j-1 and j-2. The samples
are x[t-1] = s[i][8k+j-1], x[t] = s[i][8k+j] and x[t+1] = s[i][8k+j+1],
with s[i][32] = s[i+1][0].

.. code-block:: text

   y        = wo[0]*h[0](t) + wo[1]*h[1](t) + wo[2]*h[2](t) + 16*bo
   r        = (2*d - 3) * LEVEL      where d is the captured decision, Gray decoded
   e        = y - r
   delta[u] = c[u](t)   ? 0 : e * wo[u]
   eps[i']  = c[i'](t-1) ? 0 : delta[0]*wh[0][i'] + delta[1]*wh[1][i'] + delta[2]*wh[2][i']

   G[wo[i']] += e * h[i'](t)
   G[bo]     += 16 * e
   G[wx0[u]] += delta[u]*x[t]   + eps[u]*x[t-1]
   G[wx1[u]] += delta[u]*x[t+1] + eps[u]*x[t]
   G[wh[u][m]] += delta[u]*h[m](t-1) + eps[u]*h[m](t-2)
   G[b[u]]   += 16*delta[u] + 16*eps[u]

The sums G are exact (40-bit accumulators cannot overflow), so their order
is free.

6.2 Update and load
-------------------

After the last index every master weight is updated as

.. code-block:: text

   m = min(max(m - (G >>> (LRATE + s)), -32768), 32767)    for k = 0 to 17
   m = min(max(m - (G >>> LRATE), -32768), 32767)          for k = 18 to 21

The hidden weights (k = 0 to 17) take the further shift by s, the SCALE
register, because the state is the pre-activation divided by 2^s, so their
true gradient carries that factor. Without it they move 2^s times too fast
against the output weights, and training diverges.

and the new set is loaded and switched as in section 4.3. AUTO_TRAIN is read
when the SNAPSHOT command is accepted, and a snapshot taken with it set
starts training as soon as it is complete. A TRAIN command starts it on a
held, valid snapshot. Training takes less than 400,000 cycles, and the
capture memories are busy throughout. A LEVEL or LRATE write while training
runs takes effect at no defined point of that run.
