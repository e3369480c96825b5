.. ===========================================================================
.. r22_scan_regions.rst: top scan regions as stripes of the west region
.. ===========================================================================

==================================================
R22 Top scan regions as stripes of the west region
==================================================

1 Cause
=======

Review finding C-4 (*Lescar-RNEQ design review*) found that the top's
stitching regions ran down the west region in bands from north to south.
Chain 0 took the northern band, so its head started at
``u_window.in_data[189]`` (2.3, 124.2 um), 170 um from ``scan_in[0]`` at
48.5 um on the south edge, and the heads of chains 0 to 6 started 121 to
180 um from their pins. Each of these chains also left its band twice more,
to reach its head gate and its slice output, and the chain wire figure left
all such pin legs out.

2 Change
========

The stitching stage now sorts the top's flops by x alone before it cuts
them into 16 regions, so the west region splits into stripes of its full
height and the strip into blocks as before. In a region that reaches above
the strip each group of the head, and the tail, goes up its western half
and back down its eastern half, so every segment starts and ends at the foot
of its stripe, next to the scan pins and the head gates. A synchronizer
pair may make the western half one flop longer, because a pair is never
split. The chain wire figure now counts the legs from each pin or driving
cell to the first flop of a segment and from its last flop to the next
cell, at both levels.

The slice's chains are unchanged (its routed DEF is byte-identical to
R20's). The top ran from the stitching stage at 8 threads in a copy of the
R20 build (run t10), and sign-off ran ``--only slack,electrical`` on it.

3 Results
=========

The before figures are R20's layout, with its chain wire measured again by
the new count on R20's placed database. Slack is in ps.

============================================  =====================  =====================
Figure                                        Before (R20)           After (t10)
============================================  =====================  =====================
First head flop to ``scan_in``, chains 0-6    121 to 180 um          44 to 112 um
Chain wire with pin legs, chains 0-6          10,759 um              8,336 um
Chain wire with pin legs, all chains          20,575 um              18,152 um
Lockup latches added by stitching             5                      7
Global route edges over capacity (tracks)     2,864 (2,966)          1,900 (2,086)
Congested gcells in the route report          2,109                  1,571
Router DRC markers                            0                      0
Flow setup ``func`` SS, hold FF               +53.9, +13.1           +44.3, +14.6
Sign-off setup ``func`` SS, hold FF           +51.7, +12.9           +46.7, +14.3
Sign-off setup ``shift`` SS                   +487.6                 +493.8
Placed cells (hold repair among them)         22,464 (4,671)         23,168 (5,458)
Shift simulation of all 16 chains             16 passed              16 passed
============================================  =====================  =====================

The heads of chains 2 and 3 now each change clock tree twice before their
core flops, which adds two lockups. The test note lists every lockup with
its clocks. Chains 7 to 15 keep their
regions, order and wire.

The extra hold buffers do not come from the chains. The clock tree stage
tries a tree with skew on purpose and keeps it when its trial repair pays.
On R20's layout the trial fell short (0.23% of cell area against 0.30%), on
this one it was kept (within 12 ps), and the repair after global routing then
padded 1,183 endpoints that met hold narrowly. Most of the added buffers sit
on ``rx_data`` inputs to ``u_window`` (1,177 to 1,829) and on AHB fabric
inputs, none of them scan paths. Scan-input hold buffers fell from 1,568 to
1,388.

The clean run R25 builds the top again on the slice views of the new
extraction (R23), so its placement differs from t10. There the first head
flops of chains 0 to 6 stand 44 to 113 um from their pins, the chain wire
with pin legs is 17,812 um, global routing leaves 2,435 edges (2,513
tracks) over capacity, and stitching adds 8 lockups. The clock tree stage
kept the balanced tree there.

4 Not checked
=============

Only the slack and electrical checks of sign-off ran on t10. The full
sign-off of this stitching is the clean run that follows it.
