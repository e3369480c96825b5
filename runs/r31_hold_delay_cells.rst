.. ===========================================================================
.. r31_hold_delay_cells.rst: hold repair with the kit's delay cells
.. ===========================================================================

=====================================
R31 Hold repair with the delay cells
=====================================

1 Idea
======

Hold padding is the largest class of added cells (3,652 in the top and
1,148 in each slice in R27), and every hold buffer of R27 is a BUFx2 or a
BUFx4. The flow bars every fractional-drive cell, and that pattern also
bars the kit's delay cells HB1xp67 to HB4xp67. At FF with a 1.44 fF load
and a 20 ps input edge, the RVT Liberty tables give these rising delays:

============  ===========  ==========
Cell          Area (um2)   Delay (ps)
============  ===========  ==========
BUFx2         0.0729       17.1
HB1xp67       0.0583       20.4
HB2xp67       0.0729       28.4
HB3xp67       0.0875       36.5
HB4xp67       0.1021       45.1
============  ===========  ==========

The trial freed the four delay cells around each hold repair only (tree,
global route, detailed route and ECO stages) and kept the bar elsewhere.
Both levels were built from synthesis in a worktree of commit cc4a308
(8 threads, slice and top 13 min in all), and sign-off ran its ``slack``,
``clocks`` and ``electrical`` checks on both layouts.

2 Results
=========

The top's databases of R27 were overwritten by R29 (see that record), so
the R27 column takes the cell counts from R27's hand-off netlists and the
slack from R27's whole sign-off runs. Setup is the worst over all modes at
SS, hold the worst at FF, both read by sign-off.

=====================================  ==============  ==============
Figure                                 R27             R31
=====================================  ==============  ==============
slice: cells in the final netlist      23,234          23,116
slice: hold buffers                    1,148           1,030 (575 HB)
slice: setup / hold (ps)               +35.5 / +11.4   +40.4 / +11.5
top: cells in the final netlist        21,402          20,711
top: hold buffers                      3,652           2,929 (2,366 HB)
top: setup / hold (ps)                 +46.6 / +14.1   +2.6 / +15.1
=====================================  ==============  ==============

The counts are instances of the final netlist without fill, decaps and
taps, so they stand a few above the placed cells of the README. The
repair chose HB1xp67 for most ends (431 of 575 in the slice, 1,353 of
2,366 in the top), which gives a little more delay than a BUFx2 at 80% of its area,
and the count fell by 10% in the slice and 20% in the top. All three
checks passed on both levels, with no router or DRC marker.

The top's worst setup path is ``scan_in[4]`` into the scan input of
``u_weight_ctrl.g_master[0].master[3]`` in ``func`` at SS (+2.6 ps). In
R27 a path of the same kind was also the worst one
(``scan_in[6]`` into ``u_weight_ctrl.switch_bank``, +46.6 ps). These
inputs carry about 20 hold buffers each (constraints document, section 8),
and with delay cells in that padding the same hold need left 44 ps less
setup. Before the ECO stage the top missed setup by 6.4 ps, and the ECO
stage mended that by sizing one HB4xp67 back to a BUFx2.

3 Scan stitching
================

The first top build stopped in scan stitching: ``net _05168_ reaches no
hardened block``. The new slice views led synthesis to give the head
lockup of chain 1 a DLLx3, and placement then put a slew buffer between
that latch and the slice's ``scan_in[1]`` pin. The stitch stage looked for
the slice pin on the latch's own net only. It now follows buffers from the
latch to the pin. With that change the stage was run again on R27's placed
databases of both levels, and its outputs (stitched database, netlist, DEF
and chain table) equal R27's byte for byte, so the change leaves R27's
layouts as they are.

4 Decision
==========

The delay cells were not taken, because the top lost 44 ps of setup
margin for 1,163 fewer cells in the whole design (1.0%). The fix to scan
stitching was kept. Power, drop, flat timing and the full sign-off were
not run on the trial layouts.
