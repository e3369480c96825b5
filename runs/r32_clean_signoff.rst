.. ===========================================================================
.. r32_clean_signoff.rst: make signoff from a clean checkout, fourth time
.. ===========================================================================

====================================
R32 Clean sign-off after R31's fix
====================================

1 Run
=====

``make signoff`` ran once, as one command, on a clean clone of commit
a5a77f9 with an empty ``build/`` and an empty ``HOME``, on 8 threads. Its
layout scripts differ from those of R27 (commit b1d6252) only in the scan
stitching fix of R31, which follows buffers from a head lockup to its slice
pin. The machine also ran the mutant proofs on up to 4 threads for part of
the time. The run ended in 43 min with 13 steps passed and none failed.
Both levels gave SIGNOFF PASS, with the locked limits compared and nothing
pending.

=======================================  =========  ======
Step                                     Result     Time
=======================================  =========  ======
slice to GDS and views                   passed     183 s
top to GDS                               passed     338 s
slice sign-off                           PASS, 28   663 s
top sign-off                             PASS, 29   1143 s
top drop with one VSS bump removed       passed     201 s
floorplan and scan targets               passed     3 s
scan shift through all 16 chains         passed     3 s
four-state reset simulation              passed     1 s
TAP-driven BIST on the final netlists    passed     3 s
flat timing across both levels           passed     39 s
test note tables                         passed     1 s
hand-off views                           passed     17 s
hand-off read back                       passed     8 s
=======================================  =========  ======

2 Figures
=========

Every figure equals that of R27. The final DEFs of both levels have the
SHA-256 sums that R27's sign-off reports list for their inputs, and
``--record`` wrote the same 17 figures a level, so ``runs/signoff.csv`` is
unchanged. The last lines of the two reports:

.. code-block:: text

   figures: ... synth_cells=20872 die_area_um2=9183.8 ... power_mw=22.158
   period_ns=1 setup_slack_ns=0.035494 hold_slack_ns=0.011363 ...
   SIGNOFF PASS rneq_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   figures: ... synth_cells=14429 die_area_um2=54966 ... power_mw=119.9
   period_ns=1 setup_slack_ns=0.046626 hold_slack_ns=0.014122 ...
   SIGNOFF PASS rneq_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Flat timing gave +35.42 ps setup and +11.36 ps hold, and the drop with one
VSS bump removed 1.724% on VSS and 1.277% on VDD, as in R27. The slice's
GDS differs from R27's in 924 bytes, all inside the date fields of its
library and structure headers. R27's top GDS had been overwritten by R29,
so the top's GDS was not compared. The test note's tables were written
again with new log dates only.

3 Not checked
=============

The release bars were not applied to these layouts again, because their
DEFs equal those of R27, on which R28 applied them.
