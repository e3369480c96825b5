.. ===========================================================================
.. r13_pin_order.rst: pins of both levels placed in a set order
.. ===========================================================================

======================================
R13 Pin order by interface and bit
======================================

1 Change
========

Until R12 the pin stage gave each port an edge and a span, and the pin
placer chose the order inside the span. It sorted the top's sample pins by
name (``rx_data[0]``, ``rx_data[100]``, ``rx_data[101]`` and so on), so the
input and hold registers of the window came out in the same scrambled
order, and it put each slice's window, soft value and capture pins where
the slice's own placement wanted them.

The pin stage now reads one pin-order file a level, in which each line
gives an edge, a span, the layers and the ports of one group in order. The
order and its reasons are given in *Lescar-RNEQ floorplan*, sections 2.4
and 3.5. In short:

- Slice, west to east: capture read data, memory and BIST controls and
  weights (all from the west region of the top), the window in stream
  order, the clock at the centre, and the soft values towards the decision
  registers under the slice. Each scan input and output stands at the west
  and east end of its chain's quarter.
- Top, west edge, south to north: ``rst_n``, ``rx_valid``,
  ``rx_data[0:191]`` and ``clk`` under the keep-out. East edge:
  ``sym_data[0:63]`` and ``sym_valid`` over the strip height. South edge:
  TAP and AHB below the west region, ``scan_en`` at the middle, and each
  scan pair below the scan pins of its slice.

Runs p1 (slice) and p2 (top) went through the whole flow with the new
order. Run p3 repeated p2 with the TAP pins moved next to the AHB port and
was not kept. Run p4 repeated both levels with the flow as it stood after
this change.

2 What failed on the way
========================

The first top order put each scan pair where its chain's stitching region
meets the south edge. Before stitching ``scan_in[j]`` drives the head gate,
so pins up to 100 um from their slices pulled the head gates away,
placement buffered a head lockup's net to its slice, and stitching stopped:

.. code-block:: text

   Error: scan_stitch.tcl, 482 net _05169_ reaches no hardened block

The pairs now stand below the slices' own scan pins.

The stage first gave the pins of a group their layers strictly in turn.
That left M4 half used on the west edge, so the sample pins ran 4 um past
their span, and those that reached into the keep-out were moved back by the
pin placer, out of order.
The floorplan check caught both:

.. code-block:: text

   FAIL rneq_top.pins line 14 (left, rst_n): edge, layers, tracks and span:
        rx_data[81] at 125.008 outside 110.000 to 124.000; ...
   FAIL rneq_top.pins line 14 (left, rst_n): 195 ports in order, out of order:
        rx_data[93] before rx_data[92]; ...

Each pin now takes whichever of its layers has the free track nearest its
place and stays within 0.5 um of its span. The broken case of the check
then had to set the moved pin's layer as well, since M3 and M5 share no
track position. The same run showed that ``scan_en`` had moved 1 um,
because every vertical strap of the settings, M9 included, blocked the M5
tracks. Only straps of the pin's own layer and straps whose via stacks pass
through it block tracks now.

3 Results
=========

Both levels were built from a copy of the repository at the commit before
this change (before) and with the change alone added to it (after), at 4
threads, starting from the pin stage. The before run reproduced every
figure of the R10 layout in the shared build, which was made at 8 threads.
Wire length and congestion at placement come from a global route of the
placed database with the routing stage's layers, adjustments and M7
blockages over the slices. Those at global route are the routing stage's
first global route, which the same route of the clock tree database
repeats exactly. Overflow counts gcell edges and tracks over the adjusted
capacity (a quarter of each layer held back), and the router reported free
tracks on all of them. Slack is in ps, setup at SS in ``func`` and hold at
FF, unless another mode is named.

The table gives the slice.

==========================================  =====================  =====================
Figure                                      Before                 After (p1)
==========================================  =====================  =====================
HPWL after global placement (um)            112,630                115,656
HPWL after legalization (um)                111,714                114,363
Setup and hold at placement                 0.0, -8.7              0.0, -8.7
Wire length, route of the placement (um)    165,348                167,102
Overflow, route of the placement            none                   none
Worst area, route of the placement          96% at (38.8, 28.5)    83% at (10.3, 83.2)
Wire length at global route (um)            171,686                176,908
Overflow at global route                    1 edge, 1 track        none
Worst area at global route                  96% at (38.8, 28.5)    84% at (9.1, 83.2)
Setup and hold at global route              +24.6, +6.7            +18.6, +5.9
Setup and hold routed                       +33.2, +10.6           +27.2, +12.9
Router DRC markers                          0                      0
==========================================  =====================  =====================

The slice's own wire grew by 2.4% at placement and 3.0% at global route,
and its setup slack fell by 6 ps, because its pins now follow the top's
strip rather than its own placement. Its worst gcell fell from 96% to 84%.
The worst gcell before held capture read data and BIST address nets, whose
pins the placer had crowded into x = 38 to 45 um.

The table gives the top.

==========================================  =====================  =====================
Figure                                      Before                 After (p2)
==========================================  =====================  =====================
HPWL after global placement (um)            294,704                276,826
HPWL after legalization (um)                285,610                269,457
Setup and hold at placement                 +69.1, -8.9            +89.0, -8.9
Wire length, route of the placement (um)    383,928                354,983
Overflow, route of the placement            2,539 edges, 2,630     1,210 edges, 1,229
Worst area, route of the placement          111% at (45.6, 19.4),  104% at (25.1, 47.9),
                                            1.5% of the die        0.2% of the die
                                            over 100%              over 100%
Wire length at global route (um)            411,630                382,601
Overflow at global route                    7,515 edges, 8,331     3,037 edges, 3,190
Worst area at global route                  117% at (68.4, 10.3),  109% at (69.5, 21.7),
                                            3.2% over 100%         1.8% over 100%
Setup at global route                       -54.0                  -14.4
Hold at global route (worst mode)           -32.0 (shift)          -34.0 (func)
Setup after repair on global routes         -35.1                  +49.1
Setup routed (worst mode)                   +35.3 (func)           +18.0 (shift)
Setup routed in ``func``                    +35.3                  +47.6
Hold routed                                 +15.3                  +15.4
Router DRC markers                          0                      0
==========================================  =====================  =====================

The top's wire fell by 6% at placement and 7% at global route, and its
overflow at global route by 60%. The worst gcell at placement had stood
where ``u_slice0`` meets the strip, and moved into the west region. The
gain was not broken down by net group.

The worst routed path of both runs is ``u_tap.tdo`` to ``tdo``. Its budget
counts from the mean arrival of ``tck`` at all registers, which in shift
and capture include the core and fabric trees. In ``func`` it gained
12 ps, where the TAP and its pins now share the west corner. The step from
its ``func`` slack to its shift slack, which is the TAP tree's arrival
against that mean, went from +1.0 to -29.6 ps. Run p3 moved the TAP pins
43 um east, next to the AHB port, and ``tdo`` held +14.7 ps in shift, so the
TAP pins' position is not the cause. In p3 the overflow at global route was
1,943 edges against 3,037 in p2, after a change of five pins, so single
runs differ by about that much.

Run p4 took both levels through the flow as committed once this change
was in, with the TAP's own ``tck`` branch in the clock tree stage and the
repair stage after routing. The table gives its figures. No run of that
flow with the earlier pins was made, so they have no before.

==========================================  =====================  =====================
Figure                                      Slice (p4)             Top (p4)
==========================================  =====================  =====================
Overflow at global route                    none                   2,154 edges, 2,226
Setup and hold at global route              +19.5, +6.1            -34.8, -54.0
Setup and hold routed                       +28.2, +11.8           +62.4, +14.4
``tdo`` routed, ``func`` and shift          n/a                    +92.4, +415.6
Router DRC markers                          0                      0
==========================================  =====================  =====================

4 Checks
========

``make check-floorplan`` passed on both levels of p2 and p4, including the
pin order. ``make check-floorplan-broken`` rejected the broken slice DEF, and a
copy of p1's DEF with only ``win_data[40]`` moved among the first window
bits, onto an M3 track, failed on the order check alone:

.. code-block:: text

   FAIL rneq_slice.pins line 29 (bottom, win_valid): 88 ports in order,
        out of order: win_data[40] before win_data[39]
   rneq_slice: 1 checks failed

5 Not checked
=============

- The sign-off command was not run on p1, p2 or p4, and neither were the
  scan shift simulation, the equivalence checks, flat timing or the
  netlist simulations. The chains were restitched (16 chains of 1,358
  flops, five lockup latches added).
- The ``tdo`` margin of p2 in shift and capture (+18.0 ps against
  +36.3 ps) was not traced further. In p4, with the TAP's own ``tck``
  branch, ``tdo`` holds +415.6 ps in shift.
- The stage that repairs the routed design, added to the flow while these
  runs were made, was part of p4 only.
- The floorplan check holds pins clear of straps only. Fill and via metal
  of the grid near an edge, such as the M4 pads under the M5 strap at
  x = 0.3 um beside the west pins, are not checked.
- The top's scan pair positions follow the slice pin-order file by hand.
  Nothing checks that the two files agree.
