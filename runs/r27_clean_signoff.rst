.. ===========================================================================
.. r27_clean_signoff.rst: make signoff from a clean checkout, third time
.. ===========================================================================

==================================
R27 Clean sign-off of the release
==================================

1 Run
=====

``make signoff`` ran once, as one command, on a clean clone of commit
b1d6252 with an empty ``build/`` on a new machine, on 8 threads. The layout
scripts, constraints and RTL equal those of R25 (commit f35020b), and the
commits between change only documents, run records, the mutant proofs and
files generated from R25. The run ended in 43 min with 13 steps passed and
none failed. Both levels gave SIGNOFF PASS, with the locked limits compared
and nothing pending.

=======================================  =========  ======
Step                                     Result     Time
=======================================  =========  ======
slice to GDS and views                   passed     153 s
top to GDS                               passed     314 s
slice sign-off                           PASS, 28   624 s
top sign-off                             PASS, 29   1195 s
top drop with one VSS bump removed       passed     240 s
floorplan and scan targets               passed     4 s
scan shift through all 16 chains         passed     3 s
four-state reset simulation              passed     2 s
TAP-driven BIST on the final netlists    passed     3 s
flat timing across both levels           passed     44 s
test note tables                         passed     2 s
hand-off views                           passed     17 s
hand-off read back                       passed     7 s
=======================================  =========  ======

The machine was idle apart from two single-threaded proof runs, so the
steps took less than half the time of R25.

2 Figures
=========

Every figure equals that of R25. The final DEFs of both levels are
byte-identical to R25's, and ``--record`` wrote the same 17 figures a level
to the run table, so ``runs/signoff.csv`` is unchanged. The last lines of
the two reports:

.. code-block:: text

   figures: ... synth_cells=20872 die_area_um2=9183.8 ... power_mw=22.158
   period_ns=1 setup_slack_ns=0.035494 hold_slack_ns=0.011363 ...
   SIGNOFF PASS rneq_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   figures: ... synth_cells=14429 die_area_um2=54966 ... power_mw=119.9
   period_ns=1 setup_slack_ns=0.046626 hold_slack_ns=0.014122 ...
   SIGNOFF PASS rneq_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The flow's final timing, flat timing and the hand-off read-back repeat
R25's to the hundredth of a picosecond (flat setup +35.42 ps, hold +11.36
ps). The test note's tables were written again with new log dates only.

3 Hold padding on rx_data
=========================

The hold buffers on ``rx_data`` into ``u_window`` (1,282 in R25 and R27)
were read on this layout, with the flow's final timing on the routed
parasitics, which agrees with sign-off's hold to 0.4 ps. The table gives
the worst hold slack over the 193 paths from ``rx_*`` in each mode at each
corner.

=========  ==========  ==========
Mode       SS (ps)     FF (ps)
=========  ==========  ==========
func       +109.7      +33.1
shift      +96.1       +26.1
capture    +96.1       +26.1
mbist      +109.7      +33.1
=========  ==========  ==========

At FF in ``shift``, 6 paths have 20 to 30 ps, 134 have 30 to 40 ps and 53
have 40 to 50 ps, against the hold margin of 10 ps. On ``rx_data[100]`` in
``func`` at FF the reference pin ``u_regs.mem_data_high[9]`` is clocked at
246.3 ps and ``u_window.in_data[100]`` at 298.5 ps, so the input register's
clock comes 52 ps after the reference. About half of that is the 5%
derate on either side of the reference's mean arrival, because the hold
check takes the reference's early arrival and the register's late one. The
rest is the place of the input registers at the late end of the tree: at
FF the late arrival over the top's 4,103 ``clk`` registers averages 282.1
ps, and the 192 registers of ``u_window.in_data`` lie at 294.6 to 299.2 ps. The
port buffer and eight hold buffers (seven from the tree stage, one from the
route stage) delay the data by 118 ps, for +48.5 ps of slack where about
five or six buffers would meet the margin.

The same path read in the flow's tree-stage database, on placement
estimates, has +31.1 ps in ``func`` and +23.2 ps in ``shift`` at FF with
seven buffers. The tree stage thus ends 13 ps over its margin, since it
pads 193 bits at once in steps of about 12 ps. The route stage adds one
buffer more, and routing moves the path a further 6 to 7 ps up. About two
buffers a bit, some 400 cells, are therefore more than the margin asks.
The rest follows from the derates and from the input registers' late
leaves. Neither cause was changed in this build.

4 Not checked
=============

As in R25, the release bars were applied in a run of their own (R28), and
the slice's control mutants 101 and 103 survive the bench.
