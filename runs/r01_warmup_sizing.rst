.. ===========================================================================
.. r01_warmup_sizing.rst: first synthesis count and the warm-up depth
.. ===========================================================================

=====================================
R01 First synthesis and warm-up depth
=====================================

1 Purpose
=========

The warm-up depth D is the sizing parameter. It is set once, after the first
synthesis of each level, to the value that brings the whole block nearest
118,000 placed cells. No logic was added or removed for size.

2 Runs
======

Both levels were synthesized at the slow corner against the functional
constraints at 1.0 GHz, with registers kept by name, using the project's
synthesis script (``make synth-rneq_slice`` and ``make synth-rneq_top``). The
top was synthesized with the slice as a black box. The table gives the
counts.

=============  ====  =========  =========  ===============
Level          D     Cells      Registers  Area (um2)
=============  ====  =========  =========  ===============
rneq_slice     3     17,955     3,664      4,092
rneq_slice     5     20,874     4,382      4,565
rneq_top own   3     14,391     3,804      22,606 (incl. four slices as boxes)
=============  ====  =========  =========  ===============

Each warm-up step adds about 1,460 cells to a slice (one step of about 1,110
cells and longer sample delay lines), against the 1,800 of the plan. The
step came out smaller than planned because its products are Booth-coded into
one carry-save tree per unit.

3 Decision
==========

The whole block at D = 3 synthesizes to about 86,200 cells and at D = 5 to
about 98,000. The first placement of the slice at D = 3 grew the cell area by
about 13% in buffering and repair, and the clock tree and hold repair add
more, so D = 5 is nearest 118,000 placed cells. ``WARMUP_STEPS`` is therefore
5. The latency at full rate becomes 2D + 23 = 33 cycles, within the
requirement of 33 plus two per added step (37).

The placed count at D = 5 is recorded with the first placement of both levels.
