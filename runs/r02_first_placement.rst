.. ===========================================================================
.. r02_first_placement.rst: first placement of both levels at D = 5
.. ===========================================================================

===================================
R02 First placement of both levels
===================================

1 Runs
======

Both levels were synthesized at D = 5 and placed with scan flops swapped in,
clock gates, 5% OCV and the specification's uncertainty, with ideal clocks
(``make place`` at 8 threads). The slice views for the top were written from
the placed slice at the slow corner.

2 Slice
=======

The D = 3 outline gave 59.7% once D moved to 5. The slice needs 3,189 um2 of
cells, 319 um2 more for the scan twins and 1,404 um2 for its two SRAMs, so
4,912 um2, and the core at 54% is 9,097 um2. It was shaped to 63.936 x
143.640 um (core 9,115 um2) to keep the die at 2:1 with the same strip. The
placed slice has 21,764 cells plus 1,507 taps, at 55.2%. Worst setup slack
is 0 ps at the four lockup latches behind ``scan_in``, which borrow; the worst
flop-to-flop slack is +68.5 ps.

3 Top
=====

The top placed at a worst slack of -85.6 ps. The table gives the failing
groups of run t3.

==============================================  =========  ==============================================
End                                             Slack (ps) Cause
==============================================  =========  ==============================================
``g_chain[*].u_tail_lockup`` (16 ends)          -85.7      slice lockup latch arc into a second latch
``tail_q[*]`` (16 ends)                         -50.3      the same path, one latch later
``u_trainer.ring2[279]``                        -23.6      41 gates, 40-bit accumulator add
``u_trainer.increment[71]``                     -12.7      29 gates, multiply-add behind operand muxes
``u_trainer.soft_value[9]``                     -6.9       26 gates from the active-bank select
==============================================  =========  ==============================================

The two worst groups are scan-only paths. The slice's timing view gives each
chain-end lockup latch, open while the clock is low, an output arc of 503 to
654 ps from the falling edge, and the top put a second latch, open in the same
phase, behind it. The second latch is not in the plan, whose chain ends in the
slice's own latch, and was removed from the RTL. The remaining path from the
slice latch into the tail register is timed over half a cycle in the
functional mode, where it carries nothing: the tail register feeds only
``scan_out`` through an AND with test mode.

Synthesis of the top reported the clock missed by 1,403 ps, on trainer paths
that it built as ripple chains of 24 full adders (operand multiplexers into
``u_trainer.increment``) and on the 40-bit accumulator adds. Repair in
placement rebuilt those cones, but the top's cell area grew 11% against 2% in
the slice, and a far miss relaxes the whole clock in synthesis. The trainer
is being restructured to meet the clock by construction.

4 Counts
========

The whole block has 105,173 placed cells without taps, or 113,079 with them,
which confirms D = 5 as the depth nearest 118,000 before the clock tree and
hold repair.

5 Not checked
=============

No clock tree, hold repair or routing was run. Scan chains are not stitched.
The top's global placement estimate puts the busiest 5% of tiles in the
strip at 1.12 of their horizontal capacity, which is the routing risk of the
next round.
