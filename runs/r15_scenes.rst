.. ===========================================================================
.. r15_scenes.rst: a timing scene for each mode and corner
.. ===========================================================================

=========================================
R15 A timing scene for each mode and corner
=========================================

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

The 5 ps aim is not met for setup. In the functional mode the flow and
sign-off still pick other registers as the reference of ``clk``
(``u_sram3.addr_q[6]`` against ``u_capture.decision_count[0]``) and of
``hclk``, and the output paths of ``sym_data`` read 17 to 21 ps worse in the
flow. In shift and capture the flow's ``tdo`` budget is 70 ps tighter. The
cause is in how the port-budget helper of the sign-off package ranks the
registers in the router, which it does with public commands only, against
the timer's own ranking in sign-off. It was not isolated further, and the
gap is listed as open. It errs on the safe side: the flow repairs setup
that sign-off would pass.

4 Repair that the mixed reference drove
=======================================

With the TAP branch of R16 in the same run, the top's hold buffers fell
from 3,941 to 3,540 and its setup buffers from 1,489 to 1,469
(``scripts/cell_classes.py`` on the final DEFs). The split between the two
changes was not measured.
