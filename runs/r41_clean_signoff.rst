.. ===========================================================================
.. r41_clean_signoff.rst: make signoff of the present tree on a clean clone
.. ===========================================================================

=====================================================
R41 Make signoff of the present tree on a clean clone
=====================================================

1 Run
=====

One ``make signoff`` on a clean clone of commit 57b5159 with an empty
``build/`` and an empty ``HOME``, on 8 threads, in 102 minutes. On this
tree the command builds and signs off release 1.3 from its own commit, runs
the project's equivalence proof of its fixed top, writes the test note's
tables from its logs, measures its baseline, and runs sign-off's function
checks on the present sources (revision 4).

2 Results
=========

All six steps passed:

.. code-block:: text

   -- release 1.3: layouts, sign-off and own checks passed in 5155 s
   -- release 1.3: own equivalence proof of the fixed top passed in 19 s
   -- release 1.3: test note tables passed in 1 s
   -- release 1.3: clock, hold, power and cell baseline passed in 51 s
   -- slice function checks passed in 330 s
   -- top function checks passed in 567 s
   6 passed, 0 failed

Inside the first step, release 1.3's own sign-off passed all 17 of its
steps, as in R38: both sums files matched, SIGNOFF PASS for the slice (27
passed) and the fixed top (29 passed). The own equivalence proof gave
EQUIVALENT in 6 s of the checker. The baseline repeated R39's figures and
R38's power. On revision 4 the function checks passed: top bench 12 runs,
coverage 96.83% of lines and 94.00% of branches, mutants 30 of 30 and 19
of 20 control mutants; slice mutants 30 of 30 and 17 of 20 control.

The test note tables that the run wrote equal those of commit 2604730,
which left the log times out, so a clean run of that commit and later
ones leaves them as committed. The clone itself predates that commit, so
its own two tables changed by the dropped column alone.

3 Not run
=========

Sign-off's netlist simulation (gatesim) and every check after layout on
the present sources, which have no layout yet. CI ran separately on commit
368ca37 (13 passed, 0 failed, 28 minutes, beside this run).
