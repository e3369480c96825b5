.. ===========================================================================
.. r07_slice_second_signoff.rst: second whole sign-off run of the slice
.. ===========================================================================

======================================
R07 Second whole sign-off of the slice
======================================

1 Run
=====

``signoff run signoff/rneq_slice.toml --record`` ran on the same routed
slice as R05, with the mended configuration and bench, in 23 minutes at 6
cores. It passed 26 checks and missed one. The table compares the runs.

========================  ===================  ===================
Check                     R05                  R07
========================  ===================  ===================
structure                 FAIL (latches)       PASS
coverage                  FAIL (87.5% branch)  PASS (100% and 100%)
gatesim                   FAIL (reset edge)    PASS (22 of 22)
mutants, all              53.3%                73.3% (bar 85%)
mutants, control          30%                  70% (bar 70%)
setup, hold slack         +31.3, +11.7 ps      +31.3, +11.7 ps
IR drop                   0.20%                0.20%
========================  ===================  ===================

2 Miss
======

The line below is from the run's report.

.. code-block:: text

   FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught (2 others
                  proved equivalent, 1 set aside)

The eight survivors flip single bits of the recursion's carry-save rows
(``rneq_step.sv`` rows 37 to 46, ``rneq_output.sv`` row 31) and of the
Booth-coded weight registers (``rneq_slice_weights.sv`` rows 51 and 125).
The bench runs three weight sets and judges decisions, which are the soft
values cut at three thresholds, so a low-order error rarely shows. A run
with many random weight sets and full-range samples, which reads back the
captured states of a snapshot, is the better test. The miss stands in the
pending list.
