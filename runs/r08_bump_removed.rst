.. ===========================================================================
.. r08_bump_removed.rst: top IR drop with one bump taken away
.. ===========================================================================

======================================
R08 Top IR drop with one bump removed
======================================

``tests/bump_removed.sh`` copies the top's sign-off configuration without the
three source points of the VSS bump at x = 85, y = 95.78 um, in the middle
of the slice row, and runs the power and IR checks on the layout of R06
(5 minutes). The table compares the drops.

======  ====================  =====================
Rail    All bumps (R06)       VSS bump removed
======  ====================  =====================
VDD     2.47% at u_sram3      2.47% at u_sram3
VSS     3.06% at u_sram0      3.11% at u_sram0
======  ====================  =====================

The VSS drop moves when a source is taken away, so the bump sources reach the
analysis. It moves little, because the worst points lie at the west memories,
far from that bump, where the grid and not the bumps limits the current.
