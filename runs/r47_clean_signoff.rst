.. ===========================================================================
.. r47_clean_signoff.rst: make signoff and release runs on a clean clone
.. ===========================================================================

=====================================================
R47 Make signoff and release runs on a clean clone
=====================================================

1 Run
=====

One ``make signoff`` on a clean clone of commit d28e732 with an empty
``build/`` and an empty ``HOME``, on 8 threads, in 55 minutes. The clone
stood beside the project's checkout, so sign-off compared the lock. Later
commits change documents, records and the landing test of the mutant
proofs only. ``signoff run --release`` then ran at both levels on the
clone's layouts.

2 Results
=========

All 17 steps passed:

.. code-block:: text

   -- release 1.3 layouts from its commit, against its sums passed in 762 s
   -- release 1.3 hand-off passed in 24 s
   -- top to GDS and views on the release 1.2 slice passed in 472 s
   -- release 1.5 layout sums passed in 5 s
   -- slice sign-off passed in 583 s
   -- top sign-off passed in 1116 s
   -- top drop with one VSS bump removed passed in 194 s
   -- floorplan and spare rules, placed and final passed in 19 s
   -- scan shift through all 16 chains passed in 2 s
   -- four-state reset simulation passed in 1 s
   -- TAP-driven BIST on the final netlists passed in 3 s
   -- CMD_REFUSED on the final netlists passed in 1 s
   -- flat timing across both levels passed in 34 s
   -- test note tables passed in 3 s
   -- hand-off views passed in 16 s
   -- hand-off read back passed in 7 s
   -- hand-off views against release 1.3 passed in 1 s
   17 passed, 0 failed

The rebuilt layouts of both levels matched ``release/1.5.sha256`` file for
file (DEF, GDS, LEF and Liberty at SS, TT and FF), so R46's layouts repeat
exactly at 8 threads. Sign-off ended in SIGNOFF PASS for the slice (28
passed) and the top (29 passed), and left ``runs/signoff.csv`` and the test
note's tables as committed, so every figure of R46 stands. This top
sign-off ran the bench with the short ``rst_n`` pulses of the resets run,
which R46's recorded run had not.

The release runs gave:

.. code-block:: text

   SIGNOFF PASS rneq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rneq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Not run
=========

The landing tests (``.ci/run``) were not part of this run. They ran on a
clean clone of the later commit b828f92, with an empty ``HOME``: 18 passed,
0 failed, in 15 minutes.
