.. ===========================================================================
.. r12_top_second_signoff.rst: second whole sign-off run of the top
.. ===========================================================================

====================================
R12 Second whole sign-off of the top
====================================

1 Run
=====

``signoff run signoff/rneq_top.toml -j 8 --record`` ran on the routed top of
R10 (t8), with the routed slice's views and the slice's verdict of R11, in
41 minutes. It ended in SIGNOFF PASS, with 29 checks passed, 5 not
applicable and nothing pending. The table compares it with R06.

==================================  ============================  ============================
Figure                              R06                           R12
==================================  ============================  ============================
setup slack, worst mode and corner  +62.7 ps (func, mbist, SS)    +63.1 ps (func, mbist, SS)
setup slack in shift and capture    +73.0 ps (SS)                 +87.7 ps (SS)
hold slack, worst mode and corner   +14.6 ps (FF)                 +14.8 ps (FF)
clock skew, clock slew at TT        67.9 ps, 66.0 ps              70.3 ps, 30.7 ps
power at the workload               92.7 mW                       92.8 mW, 88.6 mW of it in
                                                                  macros and slices
static IR drop                      3.06% VSS, 2.47% VDD          1.60% VSS, 1.25% VDD
equiv and rtl                       16 registers differ           passed
levels                              slice not passed              slice PASS (R11)
DRC and router violations           0 and 0                       0 and 0
latency at the planned depth        32 cycles                     32 cycles
line and branch coverage            96.8% and 93.9%               96.8% and 93.9%
mutants caught                      30 of 30, 18 of 20 control    30 of 30, 18 of 20 control
==================================  ============================  ============================

The last lines of the report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2402 s
   PASS  mutants      2 of 2 items passed, 2458 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rneq_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The two control mutants that survive (90 and 95 of the draw) were not
analysed.

2 One bump removed
==================

``tests/bump_removed.sh`` ran the power and IR checks again without the
12 source points of the VSS pad at x = 85, y = 95.78 um, which stands over
``u_slice0`` (8 minutes). The table compares the drops.

=====================  ====================  =====================
Point                  All pads              VSS pad removed
=====================  ====================  =====================
worst VSS, u_sram0     10.10 mV (1.60%)      10.15 mV (1.61%)
VSS at u_slice0 pins   2.96 mV               3.50 mV
worst VDD, u_sram3     7.88 mV (1.25%)       7.88 mV (1.25%)
=====================  ====================  =====================

The drop under the removed pad rises by a fifth, so the pad sources reach
the analysis. The worst point, at the west memories far from that pad,
barely moves.
