.. ===========================================================================
.. r15_scenes.rst: a timing scene for each mode and corner
.. ===========================================================================

===========================================
R15 A timing scene for each mode and corner
===========================================

1 Cause
=======

The flow read the four modes' constraints into one session before any scene
had parasitics, and the port budgets of every mode were referenced to the
mean clock arrival that the session ranked over all its scenes. In the
layout of R10 (t8) the flow's summary read +35.3 ps of setup where sign-off
read +63.1 ps (R12), and the written constraints named the TAP's
``u_tap.instruction_shift[0]`` as the reference of ``tck`` in every mode,
where sign-off took a register of the status synchronizer in the functional
mode and one behind a weight gate in shift.

2 Change
========

Each mode and corner is now a scene with a mode of its own (``func_slow``,
``func_fast`` and so on). The scenes are defined and given their parasitics
first (placement estimates after the tree, extracted wires in the final
stage), and each scene's constraints are read while the session lists only
that scene, as sign-off times one corner at a time. The final stage reads
its constraints after extraction, and the ECO stage inside its own
extraction.

3 Result
========

The table compares the flow's summary with sign-off's ``slack`` check on
the same layout, before the change (R10 layout, R12 sign-off) and after it
(the trial layouts of R16 and R17, timed by ``signoff run --only
slack,electrical``). Setup is the worst of register, output and recovery
checks, hold the worst of register, output and removal checks, in ps.

==============  ==========================  ==========================  ==========================
Scene           Before: setup, flow/SO      After (R16): setup          After: hold, flow/SO
==============  ==========================  ==========================  ==========================
func_slow       +35.3 / +63.1 (-27.8)       +34.6 / +51.8 (-17.2)       +47.9 / +48.3 (-0.4)
func_fast       +130.5 / +150.5 (-20.0)     +129.7 / +136.0 (-6.3)      +15.4 / +15.1 (+0.3)
shift_slow      +36.3 / +87.7 (-51.4)       +420.0 / +490.0 (-70.0)     +47.9 / +48.3 (-0.4)
shift_fast      +139.5 / +166.1 (-26.6)     +335.0 / +378.8 (-43.8)     +15.4 / +15.1 (+0.3)
==============  ==========================  ==========================  ==========================

Capture equals shift and mbist equals func in every figure. Before the
change hold already agreed within 2.4 ps, and it now agrees within 0.4 ps
(2.0 ps on the layout of R17). The functional reference of ``tck`` is now
the register that sign-off picks (``u_bist_status_sync.q[11]``).

The 5 ps aim is not met for setup, and the output paths show why. On
``sym_data[15]`` in ``func_slow`` both tools launch at 464.5 ps through the
same cells, but the router times the reference pin's clock path as a
capture path, with early delays and 37.1 ps of reconvergence credit (397.6 +
37.1 = 434.8 ps), while sign-off takes its late arrival without credit
(459.2 ps on ``u_capture.index_stage[18]``). The flow therefore reads an
output's setup about 5% of the reference latency worse than sign-off, 24 ps
here and about 70 ps on ``tdo`` in shift, where the reference sits behind
the muxed trees. The two tools also pick different registers near the mean
(``u_window.win_data[80]`` against ``u_capture.index_stage[18]`` for this
output), whose share of the gap was not measured. The gap errs on the safe
side, and it stays open: the constraints are the same files in both tools,
and nothing in them sets which way a reference pin is timed.

Register paths differ too, by the parasitics. On the worst register path of
the trial of R17 (``u_slice3/cap_rdata[31]`` to ``u_capture.read_data[31]``,
+11.5 ps in the flow, +32.8 ps at sign-off) the router's extraction gives the
small nets 10 to 20% more capacitance than sign-off's own (4.45 against
3.65 fF on ``wire8820``), which makes the data 13 ps later and the capture
clock 8 ps earlier. Sign-off extracts with the same rules file but its own
via resistances, and the two extractors were not compared further.

3.1 Full rebuild
----------------

On the clean rebuild of R20 the table compares the flow's final summary
with that run's sign-off, in ps (flow / sign-off, difference).

==============  ==========================  ==========================  ============================  ==========================
Scene           Top setup                   Top hold                    Slice setup                   Slice hold
==============  ==========================  ==========================  ============================  ==========================
func_slow       +53.9 / +51.7 (+2.2)        +40.4 / +39.1 (+1.3)        +28.2 / +35.5 (-7.3)          +36.1 / +35.3 (+0.8)
func_fast       +136.3 / +142.6 (-6.3)      +13.1 / +12.9 (+0.2)        +200.6 / +214.4 (-13.8)       +11.8 / +11.4 (+0.4)
shift_slow      +413.6 / +487.6 (-74.0)     +40.4 / +39.1 (+1.3)        +4,353.5 / +4,373.7 (-20.2)   +36.1 / +35.3 (+0.8)
shift_fast      +332.1 / +376.2 (-44.1)     +13.1 / +12.9 (+0.2)        +4,430.6 / +4,444.3 (-13.7)   +11.8 / +11.4 (+0.4)
==============  ==========================  ==========================  ============================  ==========================

Capture equals shift and mbist equals func. Hold agrees within 1.3 ps in
every scene of both levels, and the top's functional setup at the slow
corner within 2.2 ps. The other setup figures stay 6 to 20 ps below
sign-off's, and ``tdo`` in the top's shift scenes 44 to 74 ps, for the two
causes above.

4 Repair that the mixed reference drove
=======================================

With the TAP branch of R16 in the same run, the top's hold buffers fell
from 3,941 to 3,540 and its setup buffers from 1,489 to 1,469
(``scripts/cell_classes.py`` on the final DEFs). The split between the two
changes was not measured.
