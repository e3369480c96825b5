.. ===========================================================================
.. r34_release_1_2.rst: clean make signoff and release runs of release 1.2
.. ===========================================================================

==================================
R34 Release 1.2, clean sign-off
==================================

1 Run
=====

``make signoff`` ran once on a clean clone of commit 2464679 with an empty
``build/`` and an empty HOME, 8 threads, in 49 min 31 s. Both levels were
built from synthesis with the spare groups and the revision pairs. Then
``signoff run --release`` ran on both levels on the same layouts.

2 Results
=========

13 of 14 steps passed. SIGNOFF PASS at the slice (28 passed) and the top
(29 passed), nothing pending. The release runs gave SIGNOFF PASS at the
slice (29 passed) and the top (30 passed). The table compares the figures
with R32 (release 1.1).

==============================  ==============  ==============
Figure                          R32             R34
==============================  ==============  ==============
slice setup / hold (ps)         +35.5 / +11.4   +30.6 / +12.3
top setup / hold (ps)           +46.6 / +14.1   +66.2 / +14.4
flat setup / hold (ps)          +35.4 / +11.4   +30.5 / +12.3
slice power (mW)                22.16           22.16
top power (mW)                  119.9           119.9
top drop (VSS)                  1.71%           1.71%
drop with one VSS bump removed  1.724%          1.722%
slice cells (no spares)         23,232          23,166
top cells (no spares)           21,394          21,266
spare cells, slice / top        none            308 / 294
==============================  ==============  ==============

Cells are counted in the final DEF without fill, decaps, taps and spares.
The slice's starting utilization is 53.9% without the spares and 54.3%
with them. The floorplan check passed at both levels (every row point
within 18.5 um of a spare of each kind, spares 1.41% of the slice's placed
cells and 1.75% of the top's, 0.95% and 1.14% of their cell area, revision
2 read from the drivers). The final-netlist test read IDCODE 0x2A5C0001
and CONFIG 0x25.

3 Failed step
=============

The rehearsal step failed at the top: the moved revision via took an M3
riser off the M3 grid and a taken M2 track (four DRC markers). Commit
2f0ce74 made ``flow/revision_flip.py`` search the free tracks, and
``make metal-fix`` ran again on R34's databases with it. The slice's
inverter pair (4 nets routed again, 1.7 s) and the top's bit 0 (1 net,
0.324 um of M2 and M3 added, 0.9 s) passed the frozen check, and both
copies with a moved cell failed it on ``base_layers``. The fixed top's
netlist read revision 3 (IDCODE 0x3A5C0001, CONFIG 0x35). The whole
rehearsal took under 5 minutes, mostly in the four frozen checks.
