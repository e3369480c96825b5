.. ===========================================================================
.. r30_hold_missed_only.rst: routed hold repair without slack in hand
.. ===========================================================================

=============================================
R30 Routed hold repair without slack in hand
=============================================

1 Idea
======

The router's repair after detailed routing aims hold at the 10 ps margin,
and by default it also keeps slack in hand at ends that already meet that
margin. In R27 it inserted 410 hold buffers in the slice for 10 ends under
the margin, and 478 in the top for 3 ends. The change let that repair pad
only the ends that miss the margin. A trial build gave 13 buffers in the
slice and 3 in the top, so ``make signoff`` was run on a clean clone of
commit e6d4ad6, which holds the change, on 8 threads.

2 Results
=========

The slice and top layouts of the clean run equal those of the trial build
byte for byte. The table compares them with R27. Setup is ``func`` at SS
and hold ``func`` at FF, read by sign-off for the slice and by the flow's
final timing for the top.

====================================  ============  ============
Figure                                R27           R30
====================================  ============  ============
slice: routed hold repair, buffers    410           13
slice: placed cells                   23,232        22,833
slice: setup / hold (ps)              +35.5 / 11.4  +35.6 / 9.2
slice: power                          22.16 mW      22.07 mW
top: setup repair on global routes    1,604 sized   5,770 sized, 4,046 buffers
top: routed hold repair, buffers      478           3
top: placed cells                     21,394        24,383
top: setup / hold (ps)                +46.5 / 14.1  +24.0 / 9.2
whole design, placed cells            114,322       115,715
====================================  ============  ============

Both levels passed sign-off (SIGNOFF PASS, 28 and 29 checks). The slice
has 399 cells fewer, and sign-off read the top at +23.9 ps setup and +9.7
ps hold, 120.18 mW and 345,440 um of wire (R27: +46.6 ps, +14.1 ps,
119.9 mW and 320,107 um). All 13 steps of ``make signoff`` passed in
49 min, flat timing at +24.00 ps setup and +9.15 ps hold (R27: +35.42
and +11.36 ps).
Its views changed with it, and the top's tree and repairs took another
path from there. On global routes the top's setup repair found 20
failing endpoints (worst -47.9 ps) and met them by sizing 1,626 cells, as
its log shows, but then went on to insert 4,046 buffers and ended at -21.6
ps with 17 endpoints failing, which the routed repair later mended to
+22.4 ps. The top thus
grew by 2,989 cells, most of them in the class of slew and long-wire
buffers (4,648), and lost 22 ps of setup.

3 Decision
==========

The change was withdrawn, because the design as a whole grew and the top
lost setup margin. The gain in the slice stands for a later build that
also steadies the top's setup repair on global routes against a change of
the slice's views. The layouts of R27 remain the released ones.
