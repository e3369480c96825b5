.. ===========================================================================
.. r04_slice_back_end.rst: slice clock tree, routing and views
.. ===========================================================================

===================================================
R04 Slice from placement to GDS and timing views
===================================================

1 Runs
======

Runs b1 to b5 took the slice from placement through scan stitching, clock
tree, setup and hold repair in every mode, routing, fill, extraction and the
GDS merge, and wrote its LEF and one Liberty view a corner (``make slice`` at
8 threads, 2.5 to 3 minutes).

2 Causes and fixes
==================

The first tree hung one memory's clock pin on the output of a clock gate.
The script now follows only buffers from the memory's own clock net before
it moves the pin onto the register tree.

A partial sign-off run on b2 failed ``electrical``: 27 pins over the slow
corner's slew limit (worst 562 ps against 320 ps at ``rebuffer3/A``) and 17
inputs meeting logic with no buffer. ``scan_en`` is held by case analysis in
every mode, so the repair gave its net no slew and skipped it, and placement
repair had taken some port buffers out. Port buffers now go in before the
tree and are kept, and ``scan_en`` is repaired with its case analysis lifted.

3 Results
=========

The table gives the figures of the stages (SS setup in ``func``, hold the
worst over the four modes).

=====  ============  ========  =========  =========  ========  =====  ===============
Run    Stage         WNS (ps)  Hold SS    Hold FF    Overflow  DRC    Change
=====  ============  ========  =========  =========  ========  =====  ===============
b1     final         0.0       +35.0      +12.7      none      0      first pass
b2     final         +39.1     +29.3      +9.1       none      0      chains stitched
b3     final         +22.3     +25.0      +9.4       none      0      port buffers, scan_en repair
b5     final         +23.1     +36.7      +11.8      none      0      repair after detailed route
=====  ============  ========  =========  =========  ========  =====  ===============

The routed slice has 23,310 logic cells, 1,507 taps and 29,716 fill and
decap cells beside its two memories, and 678 hold buffers. Sign-off's own
timing of b5 read +31.3 ps setup and +11.7 ps hold (R05).
