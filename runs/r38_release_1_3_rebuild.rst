.. ===========================================================================
.. r38_release_1_3_rebuild.rst: release 1.3 rebuilt and signed off from its commit
.. ===========================================================================

=======================================================
R38 Release 1.3 rebuilt and signed off from its commit
=======================================================

1 Run
=====

The present sources carry revision 4, so release 1.3 is built from its
own commit. ``make release-1.3-signoff`` unpacked commit 91c877c into
``build/release_1.3/tree`` and ran that commit's ``make signoff`` there on
8 threads, with the history read through ``GIT_DIR`` for its release 1.2
base. The tree's build folder started empty. The run took 94 minutes.

2 Results
=========

All 17 steps of that commit's sign-off passed:

.. code-block:: text

   layout_sums: rneq_slice.def matches
   layout_sums: rneq_top.def matches
   layout_sums: rneq_slice.gds matches
   layout_sums: rneq_top.gds matches
   -- release 1.2 base from its commit, against its sums passed in 991 s
   mask layers changed  V1 M2 V2 M3 V3 M4
   nets changed         48 (23 new, 19 with a branch, 6 routed anew)
   SIGNOFF PASS rneq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rneq_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   -- release 1.3 layout sums passed in 12 s
   17 passed, 0 failed

The base matched ``release/1.2.sha256`` for the fourth time and the fixed
top matched ``release/1.3.sha256``, so the layouts are those of R36 and the
sign-off figures repeat R36's: slice setup +30.6 ps and hold +12.3 ps, top
setup +66.2 ps and hold +14.4 ps, top power 119.9 mW, drop 1.71%. The
sign-off of the fixed top proves it against that commit's RTL at revision
3 (equiv and rtl checks). The lock check was not applicable, as in R36,
because the tree lies outside the project's folder.

3 Baseline
==========

The clock, hold, power and cell baseline of these layouts is R39.
