.. ===========================================================================
.. r03_trainer_rebuild.rst: trainer rebuilt for 1 GHz, top placed clean
.. ===========================================================================

==========================================
R03 Trainer rebuilt and the top placed clean
==========================================

1 Cause
=======

Run t3 left the top at -85.6 ps after placement, and its synthesis missed
the clock by 1,615 ps in the trainer (``u_trainer.slot[0]`` to
``u_trainer.increment[23]`` at -2,077 ps through a chain of 24 full adders,
and the 40-bit accumulator adds at -1,850 ps). A miss that far relaxes the
whole clock in synthesis, and placement then paid 11% of the top's cell area
to repair it. The scan-only path from each slice's end latch into a second
top latch made the rest of the miss.

2 Fix
=====

* The trainer's operands are registered before its multipliers, the
  products are Booth rows summed in carry-save form, and each 40-bit
  accumulator is added ten bits a ring position with registered carries.
  Training still ends in 49,327 cycles and every master weight and 40-bit
  sum stayed bit-exact in 14 scratch cases.
* The second latch behind each slice chain was removed, and the slice's
  ``scan_out`` is gated with test mode before the tail register.
* ``sym_data`` and ``sym_valid`` leave straight from registers. Synthesis
  then showed the synchronized reset gating them at -115 ps.

3 Result
========

The table compares the runs.

=======================================  ===========  ==========
Figure                                   t3           t4
=======================================  ===========  ==========
top synthesis, clock missed by           1,615 ps     5 ps
top placed worst setup slack             -85.6 ps     +112.3 ps
top placed TNS                           -2,219 ps    0
top placed standard cells (no taps)      18,117       16,615
whole block placed cells (no taps)       105,173      103,671
=======================================  ===========  ==========

Both levels now meet the clock at placement in the functional mode. Hold,
at -8.9 ps before any clock tree, is left to the tree and hold repair.

4 Not checked
=============

No equivalence proof of the new trainer against the old one was run, since
its cycle timing changed. Placement timing uses estimated wires and ideal
clocks.
