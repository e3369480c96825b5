.. ===========================================================================
.. r25_clean_signoff.rst: make signoff from a clean checkout, second time
.. ===========================================================================

===================================
R25 Clean sign-off after R22 to R23
===================================

1 Run
=====

``make signoff`` ran once, as one command, on a clean clone of commit
f35020b with an empty ``build/`` and an empty ``HOME``, on 8 threads. The
commit holds the stitching of R22, the extraction of R23 with the
reference-pin budgets, the bench change that catches mutant 93 and the drop
with one bump removed as a step of its own. The run ended in 97 min with
13 steps passed and none failed. Both levels gave SIGNOFF PASS, with the
locked limits compared (the die-area goals among them) and nothing pending.

=======================================  =========  ======
Step                                     Result     Time
=======================================  =========  ======
slice to GDS and views                   passed     447 s
top to GDS                               passed     889 s
slice sign-off                           PASS, 28   1621 s
top sign-off                             PASS, 29   2522 s
top drop with one VSS bump removed       passed     246 s
floorplan and scan targets               passed     4 s
scan shift through all 16 chains         passed     3 s
four-state reset simulation              passed     1 s
TAP-driven BIST on the final netlists    passed     3 s
flat timing across both levels           passed     47 s
test note tables                         passed     1 s
hand-off views                           passed     25 s
hand-off read back                       passed     12 s
=======================================  =========  ======

The ECO stage found nothing to repair at either level and passed each
routed layout on unchanged. The slice's routed DEF is byte-identical to
R20's, and the top's to that of the trial t11.

2 Figures
=========

The table gives the figures of both sign-off runs against those of R20.
Slack is the worst over the four modes and three corners.

==================================  ======================  ======================  ======================  ======================
Figure                              Slice R20               Slice R25               Top R20                 Top R25
==================================  ======================  ======================  ======================  ======================
setup slack                         +35.5 ps                +35.5 ps                +51.7 ps                +46.6 ps
hold slack                          +11.4 ps                +11.4 ps                +12.9 ps                +14.1 ps
``tdo`` setup, func and shift SS    n/a                     n/a                     +104.9 ps, +487.6 ps    +105.4 ps, +484.7 ps
power (capture window)              22.16 mW                22.16 mW                120.3 mW                119.9 mW
static drop                         0.20%                   0.20%                   1.72% VSS, 1.28% VDD    1.71% VSS, 1.28% VDD
drop, one VSS bump removed          n/a                     n/a                     n/a                     1.72% VSS, 1.28% VDD
placed cells                        23,232                  23,232                  22,464                  21,394
hold repair cells                   n/a                     n/a                     4,671                   3,652
wire length                         134,496 um              134,496 um              329,228 um              320,107 um
mutants, all and control            30/30, 16/20            30/30, 17/20            30/30, 19/20            30/30, 19/20
line and branch coverage            100%, 100%              100%, 100%              96.8%, 93.9%            96.8%, 93.9%
DRC and router markers              0, 0                    0, 0                    0, 0                    0, 0
==================================  ======================  ======================  ======================  ======================

The block holds 114,322 placed cells (four slices of 23,232 and the top's
21,394), without fill, decaps and taps. The top has 1,019 hold buffers
fewer, mostly on logic inputs (702 to 244) and scan inputs (1,568 to
1,241), while those on ``rx_data`` into ``u_window`` rose from 1,177 to
1,282. Its setup slack fell by 5.1 ps and is set in ``func`` at
SS. With the VSS bump at x = 85, y = 95.78 um removed, the VSS drop rose
from 1.710% to 1.724%, because the worst point lies at ``u_sram1`` in the
west region, far from that bump.

The flow's final timing of the top now reads +46.5 ps setup and +46.9 ps
hold at SS against sign-off's +46.6 and +46.8 ps, and +14.1 ps hold at FF
against +14.1 ps. Its output figures stay below sign-off's as R23 explains
(``func`` FF +136.9 against +142.9 ps, ``shift`` SS +414.9 against +484.7
ps).

The own checks gave:

* floorplan and scan targets: SLVT at 2.6% of the slice's cells and 2.2%
  of the top's, slice utilization 55.3% placed, channels of 9.792 um, pins
  held to the pin-order files at both levels;
* scan shift through all 16 chains of 1,358 registers, with 40 lockup
  latches (8 added by stitching), and the cut chain failing alone;
* the four-state reset of the final netlists;
* the TAP-driven BIST over the twelve memories, all fail bits clear, and all
  twelve set with the OR-write model;
* flat timing across both levels: setup +35.4 ps (``func`` and ``mbist``
  SS), hold +11.4 ps (FF), ``tdo`` +94.7 ps in ``func`` SS;
* the hand-off read-back: setup +46.49 and +136.93 ps, hold +46.86 and
  +14.13 ps at SS and FF, equal to the flow's final timing, and every
  failing input rejected.

3 Not checked
=============

The release bars were not applied in this run, because sign-off records
figures and applies the bars in separate runs. The slice's control mutants
101 and 103 survive, and mutant 107 is counted as a survivor by sign-off,
whose check does not read the project's own proof of it.
