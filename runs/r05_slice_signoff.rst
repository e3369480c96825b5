.. ===========================================================================
.. r05_slice_signoff.rst: first whole sign-off run of the slice
.. ===========================================================================

=====================================
R05 First whole sign-off of the slice
=====================================

1 Run
=====

``signoff run signoff/rneq_slice.toml`` ran on the routed slice of R04 in 22
minutes at 6 cores. It passed 23 checks and failed five. The table gives the
main figures.

==================================  ==================
Figure                              Value
==================================  ==================
setup slack, worst mode and corner  +31.3 ps (func, SS)
hold slack, worst mode and corner   +11.7 ps (FF)
clock skew                          18.8 ps
power at the workload               16.3 mW
static IR drop                      0.20% (limit 0.4%)
DRC and router violations           0 and 0
placed cells                        23,310
==================================  ==================

2 Failures and fixes
====================

The lines below are from the run's report.

.. code-block:: text

   FAIL  structure  fail latch: 4 latches not listed under [[allow]] ...
   FAIL  coverage   fail branches: 87.5 % (at least 90) ... rtl/rneq_sram.sv:61 (cond_then) ...
   FAIL  gatesim    fail synth/test=workload: fails from seed3: BENCH FAIL 4000 ns:
                    scan_out is b139 outside test mode
   FAIL  mutants    53.3 % of 30 caught, 30 % of 20 in control logic
   ERROR record     runs/signoff.csv has no row for rneq_slice

* ``structure``: the four chain-end lockup latches and the unread
  ``test_mode`` pin are now listed with their reasons.
* ``coverage`` and ``mutants``: the slice was judged with the workload run
  only, which never runs BIST. It is now judged with every bench run, and
  a partial run then passed ``coverage``.
* ``gatesim``: the bench started every reset low at time zero, so the
  asynchronous clears of the TAP and the reset synchronizer never saw an
  edge, and runs from a random start judged outputs that nothing had
  cleared. The resets now fall just after time zero. A partial run then
  passed 21 of 22 items; the tap run failed because it asked all 16 chains
  to agree, while with the stitched slice under the RTL top they are 1,095
  or 1,096 edges long. Each chain is now judged by its own length.
* ``record``: the figures are recorded by the next whole run.
