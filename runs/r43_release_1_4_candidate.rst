.. ===========================================================================
.. r43_release_1_4_candidate.rst: release 1.4 candidate, power bound missed
.. ===========================================================================

==================================================
R43 Release 1.4 candidate: the power bound missed
==================================================

1 Runs
======

The top was laid out from the present sources (revision 4) on the release
1.2 slice, with trial t3's tree settings (P4 at 20 ps, P5, hold repair at
the tree stage and on global routes), the spare cells locked after
legalization and the hold trim stage (P6), on 8 threads (``make top``,
flow of commit 0aff2dc). Both levels were signed off with ``--record``
(``signoff run signoff/LEVEL.toml --record``), and the project's own checks
ran on ``build/release_1.4``. Two further layouts then tried to bring the
power under its bound; they were judged with sign-off's power check
alone (``--only power``).

A first top with a setup guard of 31 ps on every hold repair left hold
misses of up to 20.9 ps on global routes (``func`` at FF, after repair)
and was stopped there; the guard was taken off for the top.

2 Candidate
===========

The slice, release 1.2's by its sums, passed its sign-off (28 passed). The
top ended in SIGNOFF FAIL with 28 checks passed and one goal missed::

   FAIL  goals        7 of 8 items passed, 0 s
           fail power_mw: 120.36 (at most 119.9)

The table gives the figures of ``runs/signoff.csv`` for the top against
release 1.3 (R38). The slice's equal release 1.3's.

==================================  ===========  ===========  =======
Figure                              Release 1.3  Candidate    Change
==================================  ===========  ===========  =======
Setup, worst (ps)                   +66.2        +102.6       +54.9%
Hold, worst (ps)                    +14.4        +10.9        -24.0%
Power at the capture window (mW)    119.901      120.361      +0.38%
Cell area (um2)                     3,342.7      3,316.3      -0.79%
Wire length (um)                    324,010      321,100      -0.90%
Excepted endpoints                  4,600        4,588        -0.26%
Timed endpoints                     37,716       37,711       -0.01%
==================================  ===========  ===========  =======

Setup rose because release 1.3's worst paths, ``scan_in`` into the first
head flops, lost most of their hold cells in the trim; the worst ``func``
path is now ``tdo``. Hold fell to the trim's margin, by design. The other
figures (die and core area, exceptions 39, latency, throughput, synthesis
cells) are unchanged.

The trim took 3,144 of 5,780 hold cells out and put 5 back. The own checks
passed on the candidate: the floorplan check on the placed and the final
layouts (spare rules included), the shift through all 16 chains and its cut
chain, the four-state reset, the TAP-driven BIST and its OR-write copy,
CMD_REFUSED with revision 4 and its release 1.2 copy, flat timing (+30.50
ps setup, +11.33 ps hold), the test note tables and their bad inputs, the
hand-off, its read-back with every bad copy rejected, and the comparison
with release 1.3's views, equal at both levels (396 and 288 LEF pins).

3 Power
=======

Power by group from sign-off's power run and its instance table
(``make baseline-power``):

=====================  ===========  ===========
Group (mW)             Release 1.3  Candidate
=====================  ===========  ===========
Clock tree             1.442        1.731
Registers              2.830        2.822
Combinational logic    3.695        3.876
Leakage                0.667        0.682
Hold buffers           0.609        0.628
Setup buffers          0.907        1.235
Design-rule buffers    1.083        0.969
=====================  ===========  ===========

Two causes carry the excess. The clock tree has 287 buffers against 250
and reaches the ungated registers at 481.4 ps against 439.0 ps, since P4
builds the ``rx_data`` registers 20 ps early and the builder turns that
into later leaves elsewhere. The setup buffers grew from 1,603 to 2,299:
on this placement the route stage's hold repair inserted about 4,000 cells
against the route estimate (``func`` hold at FF -59.2 ps before it), which
took setup to -90.9 ps, and its setup repair added 798 buffers, most of
them against paths that the trim later relieved.

4 Attempts on the power
=======================

==================================================  =========  =============  =========
Attempt                                             Power      Setup (flow)   Hold
==================================================  =========  =============  =========
Candidate, P6 as planned                            120.361    +93.7          +11.5
Slack beyond 40 ps given back as power in the trim  120.22     +44.8          +11.6
Without P4 (``flow/trials/nop4.tcl``)               120.18     +93.4          +11.7
==================================================  =========  =============  =========

The second attempt resized 3,115 cells, mostly to slower thresholds, and
saved 0.14 mW; the buffers themselves stay. The third drops P4: the tree
has 271 buffers and the top 1,979 hold cells after the trim, but the
power sizing found nothing to give back and the excess of the setup
buffers stayed. None of the three reaches
119.901 mW; the best is 120.18 mW, 0.28 mW (0.23%) over.

5 Outcome
=========

By the rule of release 1.4, three attempts missed the power bound, so
release 1.4 is not made in this run and release 1.3 stays the signed-off
release. The layouts were not written to ``release/1.4.sha256``, no
``--record`` figures of the top were kept, and neither the clean run of
``make signoff`` nor ``signoff run --release`` was run. The present flow
gives the second attempt. An attempt that removes the setup buffers that
the trim made redundant, rather than resizing them, was not tried.
