.. ===========================================================================
.. r20_clean_signoff.rst: make signoff from a clean checkout
.. ===========================================================================

===========================================
R20 One clean sign-off of both levels
===========================================

1 Run
=====

``make signoff`` ran once, as one command, on a clean clone of commit
9611a62 with an empty ``build/`` and an empty ``HOME``, on 8 threads. It
built both levels from synthesis to GDS and views, ran the whole sign-off of
each level with ``--record``, the project's own checks, the test note's
tables, the hand-off and its read-back, and ended in 76 min 50 s with 12
steps passed and none failed. Both levels gave SIGNOFF PASS, with the
locked limits compared (the die-area goals among them) and nothing pending.

=======================================  =========  ======
Step                                     Result     Time
=======================================  =========  ======
slice to GDS and views                   passed     340 s
top to GDS                               passed     652 s
slice sign-off                           PASS, 28   1303 s
top sign-off                             PASS, 29   2175 s
floorplan and scan targets               passed     6 s
scan shift through all 16 chains         passed     5 s
four-state reset simulation              passed     1 s
TAP-driven BIST on the final netlists    passed     5 s
flat timing across both levels           passed     63 s
test note tables                         passed     2 s
hand-off views                           passed     40 s
hand-off read back                       passed     17 s
=======================================  =========  ======

The ECO stage found nothing to repair at either level and passed each
routed layout on unchanged.

2 Figures
=========

The table gives the figures of both sign-off runs, against those of R11 and
R12. Slack is the worst over the four modes and three corners.

==================================  ======================  ======================  ======================  ======================
Figure                              Slice R11               Slice R20               Top R12                 Top R20
==================================  ======================  ======================  ======================  ======================
setup slack                         +42.1 ps                +35.5 ps                +63.1 ps                +51.7 ps
hold slack                          +10.4 ps                +11.4 ps                +14.8 ps                +12.9 ps
``tdo`` setup, func and shift SS    n/a                     n/a                     +66.5 ps, +87.7 ps      +104.9 ps, +487.6 ps
power                               16.34 mW (workload)     22.16 mW (capture)      92.8 mW (workload)      120.3 mW (capture)
static drop                         0.20%                   0.20%                   1.60% VSS, 1.25% VDD    1.72% VSS, 1.28% VDD
clock slew at TT                    n/a                     32.3 ps                 30.7 ps                 31.4 ps
placed cells                        22,715                  23,232                  25,313                  22,464
wire length                         129,573 um              134,496 um              369,315 um              329,228 um
mutants, all and control            30/30, 16/20            30/30, 16/20            30/30, 18/20            30/30, 19/20
line and branch coverage            100%, 100%              100%, 100%              96.8%, 93.9%            96.8%, 93.9%
DRC and router markers              0, 0                    0, 0                    0, 0                    0, 0
==================================  ======================  ======================  ======================  ======================

The power and drop now come from the capture window of the workload, the
peak load of the specification (R18), so they are not comparable with the
earlier columns. The block holds 115,392 placed cells (four slices of 23,232
and the top's 22,464), without fill, decaps and taps.

The own checks gave:

* floorplan and scan targets: SLVT at 2.6% of the slice's cells and 2.2%
  of the top's, slice utilization 55.3% placed, pins held to the pin-order
  files at both levels;
* scan shift through all 16 chains of 1,358 registers, and the cut chain 7
  failing alone;
* the four-state reset of the final netlists, 14 checks;
* the TAP-driven BIST over the twelve memories, all fail bits clear, and all
  twelve set with the OR-write model;
* flat timing across both levels: setup +28.2 ps (``func`` and ``mbist``
  SS), hold +11.8 ps (FF), ``tdo`` +92.4 ps in ``func`` SS;
* the hand-off read-back: setup +53.87 and +136.31 ps, hold +40.36 and
  +13.13 ps at SS and FF, equal to the flow's final timing, and every
  failing input rejected.

3 Not checked
=============

The release bars were not applied in this run, because sign-off records
figures and applies the bars in separate runs. R21 applies them. The
slice's four surviving control mutants (93, 101, 103, 107) stay, as R19
reports.
