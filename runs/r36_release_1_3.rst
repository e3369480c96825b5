.. ===========================================================================
.. r36_release_1_3.rst: clean sign-off and release runs of release 1.3
.. ===========================================================================

=================================================
R36 and R37 Clean sign-off and release of 1.3
=================================================

1 Change
========

Release 1.3 is the release 1.2 layout with the metal-only fix of R35 in
the top. R36 is one ``make signoff`` on a clean clone of commit 91c877c
with an empty ``build/`` and an empty ``HOME``, on 8 threads. It rebuilt
both levels of release 1.2 from commit 2f0ce74, read from the history,
fixed the top, ran the sign-off of both levels with ``--record`` and the
project's own checks. R37 is ``signoff run --release`` of both levels on
R36's layouts, from a clone of the same commit inside the project's
folder, so that the lock check could read the locked limits.

2 Results
=========

The base matched its committed sums for the third time (two builds in
R35, one here), and so did the release:

.. code-block:: text

   layout_sums: rneq_slice.def matches
   layout_sums: rneq_top.def matches
   layout_sums: rneq_slice.gds matches
   layout_sums: rneq_top.gds matches

The table gives sign-off's figures of the fixed top against release 1.2
(R34) and the verdicts of both runs.

================================  ==============  ==============
Figure                            R34 (1.2)       R36 (1.3)
================================  ==============  ==============
slice setup / hold (ps)           +30.6 / +12.3   +30.6 / +12.3
top setup / hold (ps)             +66.2 / +14.4   +66.2 / +14.4
top power (mW)                    119.9           119.9
top drop (%)                      1.71            1.71
top cells placed                  21,560          21,560
spares used                       0               23
================================  ==============  ==============

R36 passed all 17 steps of ``make signoff`` in 91 minutes:

.. code-block:: text

   SIGNOFF PASS rneq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rneq_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   17 passed, 0 failed

R37 passed the release bars at both levels, with the lock and the record
checks run:

.. code-block:: text

   SIGNOFF PASS rneq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rneq_top: 31 passed; not applicable: antenna, rebuilt, faults

The clock leaf of the new register (``make leaf-report``):

.. code-block:: text

   base:    leaf clknet_leaf_31__05136_ corner SS: 37 sinks, arrival 434.2 to 436.2 ps, spread 2.0 ps
   release: leaf clknet_leaf_31__05136_ corner SS: 38 sinks, arrival 435.3 to 437.8 ps, spread 2.4 ps
   base:    leaf clknet_leaf_31__05136_ corner FF: 37 sinks, arrival 263.1 to 265.2 ps, spread 2.1 ps
   release: leaf clknet_leaf_31__05136_ corner FF: 38 sinks, arrival 263.7 to 266.2 ps, spread 2.5 ps

3 Not checked
=============

The lock check is not applicable in R36, whose clone lies outside the
project's folder; R37 ran it. The project's own equivalence proof of the
fixed top is not a step of ``make signoff``: it ran by hand on R36's
netlist (``make release-equivalence``), proved it in 6 s, and failed the
copy that leaves out one connection of the fix at ``ahb_hrdata[12]`` after
914 s. The new register is in no scan chain.
