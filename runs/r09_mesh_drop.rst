.. ===========================================================================
.. r09_mesh_drop.rst: top IR drop with a wider M8 and M9 mesh
.. ===========================================================================

=========================================
R09 Top IR drop with a wider upper mesh
=========================================

R06 missed the drop limit of 2.0% at the workload on both rails. The worst
points were the west memories (19.3 mV on VSS at ``u_sram0``), but every
cell of the south-west corner and of the strip under it read 16 to 18 mV,
and the average over all cells was 6.9 mV. A spread that wide points at the
mesh between the bumps, not at the memories' own straps. The south-west
corner is 27 um from the nearest bump column and 20 um below the lowest
bump row, and the current reaches it through single 1.6 um straps on M8
and M9 at 0.40 ohm a square.

To test that before a rebuild, the M8 straps of R06's final DEF were drawn
4 um wide and the M9 straps 10 um wide, with vias and source points
unchanged, and the IR check alone was run on that copy (7 minutes). The
table compares the drops.

======  ============================  ============================
Rail    R06 mesh (1.6 um M8 and M9)   M8 4 um, M9 10 um
======  ============================  ============================
VDD     2.47% at u_sram3              1.45% at u_sram3
VSS     3.06% at u_sram0              1.69% at u_sram1
Mean    6.9 mV on VSS                 2.0 mV on VSS
======  ============================  ============================

The mesh accounts for most of the drop. Such widths break the deck's 2 um
limit on M8 and M9, so the grid was redrawn with legal straps that carry
about as much metal: four 1.8 um M9 straps 4 um apart under each bump
column, and 1.8 um M8 straps of both nets alternating every 3.125 um. The
grid generator silently drops an M9 strap that comes closer than about
2 um to another of its own net, which a first try with five straps 3 um
apart showed. The source points follow the straps, three on each strap
under a pad.
