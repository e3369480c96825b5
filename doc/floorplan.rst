.. ===========================================================================
.. floorplan.rst: floorplan, pins and power grid of both levels
.. ===========================================================================

=====================
Lescar-RNEQ floorplan
=====================

1 Design
========

Lescar-RNEQ is laid out in two levels. The slice ``rneq_slice`` is hardened
once and placed four times, in orientation R0, in a row along the north edge
of the top ``rneq_top``, east of the 40 x 40 um keep-out of the lane PLL in
the north-west corner. The top's own logic lies in a strip along the south
edge, which carries the data path from west to east, and in the west region
below the keep-out, which also holds the four top memories. Samples enter on
the west edge, symbols leave on the east edge, and AHB, TAP and scan pins sit
on the south edge. Nothing but power and the clock crosses the channels
between slices.

The table gives the main figures. They are derived in sections 2 and 3 from
the first synthesis at the RTL default of ``WARMUP_STEPS`` (D = 5).

==========================  =====================  ==============================
Item                        Value                  Note
==========================  =====================  ==============================
Top outline                 331.560 x 165.780 um   2:1, 54,966 um2
Slice outline               63.936 x 143.640 um    53.9% starting utilization
Channels between slices     9.792 um               at most 10 um
Strip                       y 0 to 22.140 um       full width
West region                 x 0 to 46.080 um       y 0 to 125.780 um
PLL keep-out                x 0 to 40, y 125.780   to the north-west corner
Top memories                4 x fakeram_256x64     upright, in the west region
==========================  =====================  ==============================

2 Slice
=======

The routed slice is shown below, with its two capture memories in the north
corners, the pins on the south edge and the signal wires on M2 to M6. The
picture is drawn from the final DEF by ``make doc-images``.

.. image:: images/rneq_slice.png
   :width: 200

2.1 Content
-----------

The slice outline is sized from its synthesized netlist with the scan twins
of its flops, because the twins replace the flops before placement. The
table gives the first synthesis count.

=============================  ===========  =========================================
Quantity                       Value        Source
=============================  ===========  =========================================
Cells                          20,874       synthesis, D = 5
Registers                      4,382        4,378 flops and 4 lockup latches
Cell area                      3,188.6 um2  synthesis, without the memories
Scan twins                     +319.2 um2   4,378 x (0.3645 - 0.2916) um2
Memories                       1,404.5 um2  2 x 16.72 x 42.0 um
Total at the start             4,912.3 um2
=============================  ===========  =========================================

2.2 Outline
-----------

At 54% starting utilization the core needs 4,912.3 / 0.54 = 9,096.8 um2. The
width is a multiple of 1.728 um, the least common multiple of the 0.576 um
grid of the layers that cross the boundary and the 0.054 um site, so rows end
flush at both edges. Section 3.1 fixes it at 63.936 um (37 steps). The core
is then 142.28 um high. A margin of 1.080 um (four rows) below the core keeps
the south pins clear of the M5 straps, and the height rounds up to the
0.54 um grid at 143.640 um. The core is 63.936 x 142.560 um, or 9,114.7 um2,
and the starting utilization is 53.9%.

The utilization at placement is held to 54% within 3 points. A width step of
1.728 um moves the core by 2.7%, which half a step of rounding turns into
0.7 points. Placement repair has added about 2% of cell area (0.8 points),
and the RTL can move by some 1.5 points before the outline is frozen.

2.3 Memories
------------

The two capture memories stand upright in the north corners, where only the
capture logic and the read bus reach them, and leave the south of the slice
to the recursion, which takes the window at the south pins and returns soft
values there. Their pins face the logic between them. The lower edges lie on
a 2.16 um grid (rows of 0.27 um and M4 tracks of 0.048 um), so the M4 pins
sit on tracks, which leaves 0.12 um to the north edge.

The table lists the placements.

=============================  ========  =========  ===========  ============
Instance                       x (um)    y (um)     Orientation  Pins face
=============================  ========  =========  ===========  ============
``g_memory[0].u_sram.u_ram``   0.000     101.520    MY           east
``g_memory[1].u_sram.u_ram``   47.216    101.520    R0           west
=============================  ========  =========  ===========  ============

2.4 Pins
--------

Every signal pin of the slice is on its south edge, facing the strip of the
top, which holds the registers that drive and take them. Each pin stands
on M3 or M5, whichever has the free track nearer its place, at least two
tracks from the next pin of the same layer and 2 um from the corners. No
pin stands within two tracks of an M5 strap, because the via stacks under
each strap also leave M3 fill at the first row.

The order follows the data along the strip, which runs from west to east.
The window enters with its bits in stream order, so the window of each
slice continues that of its western neighbour, and the soft values leave on
the east half towards the decision registers of the top under the slice.
The capture read data and the shared memory, BIST and weight controls come
from the west region of the top and take the west end. The clock enters at
the centre of the edge, so that the slice's own tree starts symmetric. Each
scan chain is stitched in one quarter of the slice and snakes back to the
edge, so its input stands at the west end of its quarter and its output at
the east end.

The table gives the order from west to east, as written in the pin-order
file ``flow/rneq_slice.pins``. Ports of a group are spread evenly between
the two positions, and a pin that meets a strap or a pin of another group
moves on to the next free track in its direction, within 0.5 um of the
span.

=============  =======  ====================================================  =================================
x (um)         Layers   Ports, in order                                       Reason
=============  =======  ====================================================  =================================
2.0 to 12.4    M3, M5   ``cap_rdata[0]`` to ``cap_rdata[63]``                 capture logic in the west region
12.6 to 16.4   M3, M5   ``cap_read``, ``cap_select``, ``cap_addr[0:7]``,      memory controls from the west
                        ``bist_enable``, ``bist_write``, ``bist_read``,
                        ``bist_data``, ``bist_clear``, ``bist_addr[0:7]``,
                        ``bist_fail[0:1]``
16.6 to 18.8   M3, M5   ``wgt_write``, ``wgt_bank``, ``wgt_addr[0:4]``,       weight control in the west
                        ``wgt_data[0:3]``, ``wgt_scale[0:2]``
19.0 to 31.4   M3, M5   ``win_valid``, ``win_bank``, ``win_capture``,         window from the west, stream order
                        ``win_first``, ``win_data[0:83]``
31.968         M5       ``clk``                                               centre of the edge
32.4 to 33.2   M3, M5   ``rst_n``, ``test_mode``, ``scan_en``                 beside the clock
33.6 to 61.9   M3, M5   ``soft_valid``, ``soft_capture``, ``soft_first``,     decision registers under the slice
                        ``soft_data[0:79]``
2.5 to 50.2    M5       ``scan_in[0:3]``                                      west ends of the chains' quarters
13.5 to 61.2   M5       ``scan_out[0:3]``                                     east ends of the chains' quarters
=============  =======  ====================================================  =================================

2.5 Power grid
--------------

The slice grid ends on M6, whose straps are the slice's supply pins. The top
lands its M7 straps on them (section 3.6). The table gives the straps, which
come in VDD and VSS pairs at half the pitch.

=======  ==============  ==========  ==========  =================================
Layer    Use             Width (um)  Pitch (um)  Joined to
=======  ==============  ==========  ==========  =================================
M1, M2   rails           0.018       0.54        each other and M5
M5       vertical        0.120       2.160       M2, M6, memory pins on M4
M6       horizontal      0.288       4.320       M5, pins of the slice
=======  ==============  ==========  ==========  =================================

3 Top
=====

3.1 Outline
-----------

The outline follows from the row of slices and the 2:1 ratio. With slice
width w and height h, channel c, west region width Wr and east margin e,

.. code-block:: text

   W = Wr + 4 w + 3 c + e
   H = S + h
   W = 2 H

where S is the strip height. The west region must hold two columns of
upright memories (2 x 16.72 um), the channel between them, and clear the
keep-out, which gives Wr = 46.080 um (80 x 0.576). The slice pitch is the
largest multiple of 0.576 um that leaves c at most 10 um: 73.728 um, so
c = 9.792 um. With w = 63.936 and h = 143.640 um, W = 331.200 + e and
S = 21.960 + e / 2. S rounds up to the 0.54 um grid at 22.140 um, so
e = 0.360 um, H = 165.780 um and W = 331.560 um.

The slice width was chosen so that S stays near 22 um. The strip and the
west region then offer about 8,400 um2 of rows for the top's own cells
(2,721 um2 after global placement), a third full, which leaves room for the
east-west buses.

3.2 Keep-out
------------

The keep-out covers x 0 to 40 um and y 125.780 to 165.780 um. It holds no
rows (they are cut with a 1 um margin), a placement blockage, and a routing
blockage on each layer from M1 to M9. The power grid is cut back from it on
every layer, and no pin is placed on its edges.

3.3 Slices
----------

The slices stand on the strip, flush with the north edge. Their origins lie
on the 0.576 x 0.54 um grid, so all four see the same tracks. The channels
hold no rows.

========  ==========  =========  ===========  ==========================
Instance  x (um)      y (um)     Orientation  Channel to the next (um)
========  ==========  =========  ===========  ==========================
u_slice0  46.080      22.140     R0           9.792
u_slice1  119.808     22.140     R0           9.792
u_slice2  193.536     22.140     R0           9.792
u_slice3  267.264     22.140     R0           0.360 to the east edge
========  ==========  =========  ===========  ==========================

3.4 Memories
------------

The four top memories stand upright in two columns in the west region, with
the pin edges of both columns facing an 11.504 um channel between them,
which holds their collars and the capture registers. The input registers sit
above them, below the keep-out, beside the sample pins. The lower edges lie
on the 2.16 um grid, as in the slice.

The columns start above the strip, at y = 23.760 um, so that the strip runs
the full width of the die. With the columns on the south edge, every wire
from the west region to the strip had to pass between the east column and
``u_slice0``, where global routing found 1,359 nets for 1,158 tracks. With
the columns raised the west region meets the strip over its whole width,
and the upper column ends at y = 108.960 um, 16.8 um below the keep-out.

The table lists the placements.

==============  ========  ========  ===========  ==========
Instance        x (um)    y (um)    Orientation  Pins face
==============  ========  ========  ===========  ==========
u_sram0.u_ram   0.000     23.760    MY           east
u_sram1.u_ram   0.000     66.960    MY           east
u_sram2.u_ram   28.224    66.960    R0           west
u_sram3.u_ram   28.224    23.760    R0           west
==============  ========  ========  ===========  ==========

3.5 Pins
--------

Every top pin has its place in the pin-order file ``flow/rneq_top.pins``,
which spreads each group evenly between two positions, in its listed order,
as for the slice. Pins of one layer stay two tracks apart, and no pin
stands within two tracks of an M5 strap (south edge) or an M6 strap (west
and east edges). The tables give the order on each edge.

The west span runs from y = 110 um, 1 um above the halo of the upper memory
column (which ends at y = 108.960 um), to y = 124 um, 1.78 um below the
keep-out. At two tracks a pin, its 14 um hold 145 pins on M4 and, outside
the five M6 straps, 87 on M6, against 195 pins. ``rx_data`` runs in bit order from south to north. The input and
hold registers stand beside the pins, and the window takes the stream bits
in rising order from ``u_slice0`` to ``u_slice3``, so the low bits, which go
least far east, enter nearest the strip. ``rx_valid`` stands at the south
end, beside ``rx_data[0]``, because its register feeds the window control
and the clock gate of the hold registers, which stand at the south end of
the west region next to the strip. ``rst_n`` stands south of it, towards
the core reset synchronizer by the strip. ``clk`` stands at the north end,
under the keep-out, which holds the lane PLL that drives it.

The table gives the west and east edges, from south to north.

=====  ==============  =======  ==============================================  ====
Edge   y (um)          Layers   Ports, in order                                 Pins
=====  ==============  =======  ==============================================  ====
west   110 to 124      M4, M6   ``rst_n``, ``rx_valid``, ``rx_data[0:191]``,    195
                                ``clk``
east   2 to 20         M4, M6   ``sym_data[0:63]``, ``sym_valid``               65
=====  ==============  =======  ==============================================  ====

The symbol pins spread over the strip height beside the east end of the
strip, below ``u_slice3``, so that the symbol bus can take every horizontal
track of the strip on its way east.

The south edge holds the TAP, the AHB port and the scan pins. The TAP
stands at the west corner and the AHB port below the rest of the west
region, next to the register file and the TAP logic, which the placement
keeps there. ``scan_en`` stands at the middle of the edge, because it
reaches every part of the die.

Chain j runs through chain j mod 4 of slice j/4 (see *Lescar-RNEQ scan
chains*, section 1), so its head ends at the head gate below that slice's
``scan_in`` pin and its tail starts at the slice's ``scan_out`` pin. Each
pair ``scan_in[j]``, ``scan_out[j]`` therefore stands below the slice pins
of its chain, which stand 2.5 and 13.5 um east of the slice origin and
every 15.9 um after (section 2.4). Before stitching ``scan_in[j]`` drives
the head gate, which must stay next to its slice pin. With the pairs placed
at the stitching regions instead, chains 0 to 6 had their pins up to 100 um
from their slices, placement buffered the net from a head lockup to its
slice, and stitching stopped on that net.

The table gives the south edge from west to east.

===================  ======  =======================================================  ====
x (um)               Layers  Ports, in order                                          Pins
===================  ======  =======================================================  ====
2.2 to 4.6           M5      ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``           5
6.0 to 44.0          M5      ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_hready``,     96
                             ``ahb_htrans[0:1]``, ``ahb_hwrite``,
                             ``ahb_hsize[0:2]``, ``ahb_hburst[0:2]``,
                             ``ahb_hprot[0:3]``, ``ahb_hmastlock``,
                             ``ahb_haddr[0:11]``, ``ahb_hwdata[0:31]``,
                             ``ahb_hreadyout``, ``ahb_hresp``,
                             ``ahb_hrdata[0:31]``
48.580 to 96.280     M5      ``scan_in[0:3]``                                         4
59.580 to 107.280    M5      ``scan_out[0:3]``                                        4
122.308 to 170.008   M5      ``scan_in[4:7]``                                         4
133.308 to 181.008   M5      ``scan_out[4:7]``                                        4
165.780              M5      ``scan_en``                                              1
196.036 to 243.736   M5      ``scan_in[8:11]``                                        4
207.036 to 254.736   M5      ``scan_out[8:11]``                                       4
269.764 to 317.464   M5      ``scan_in[12:15]``                                       4
280.764 to 328.464   M5      ``scan_out[12:15]``                                      4
===================  ======  =======================================================  ====

3.6 Power grid and bumps
------------------------

The top grid feeds its own cells through M1 to M6, lands on the slices' M6
pins with M7 straps over the slices, and spreads the current from the bumps
through an M8 and M9 mesh. Over the slices M7 carries only power. The table
gives the straps, in VDD and VSS pairs at half the pitch.

=======  ==============  ==========  ==========  ==============================================
Layer    Use             Width (um)  Pitch (um)  Placement
=======  ==============  ==========  ==========  ==============================================
M1, M2   rails           0.018       0.54        rows of the strip and the west region
M5       vertical        0.120       5.400       top cells and memory pins, cut at the slices
M6       horizontal      0.288       5.400       top cells, cut at the slices
M7       vertical        0.544       10.800      everywhere, joined to the slices' M6 pins
M8       horizontal      1.800       6.250       VDD at y = 8.28 + 6.25k, VSS 3.125 um above
M9       vertical        1.800       50.000      four straps 4 um apart under each bump column,
                                                 VDD at x = 10 + 50i, VSS at x = 35 + 50i
=======  ==============  ==========  ==========  ==============================================

The vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um, and those
between M8 and M9 one of 0.114 um, because the default arrays break the
kit's via spacing. The M6 straps stop 1 um short of the west and east
edges, where the sample and symbol pins stand on M6. Straps that ran to the
edge left 27 short and spacing markers on 17 of those pins in the first
routed top.

M8 and M9 carry no signals, so they are filled as densely as the kit
allows. The deck limits both layers to 2 um a strap, so each bump column
stands on four straps of 1.8 um at a 4 um pitch, and the M8 straps of both
nets alternate every 3.125 um. With one 1.6 um M9 strap under each column
and M8 at a pitch of 12.5 um, the drop at the workload was 3.06% on VSS and
2.47% on VDD, nearly all of it in the mesh between the bumps and the
south-west corner of the die (runs R06 and R09).

The bump grid is anchored at the keep-out. Each bump is a 16 um square pad
on M9, centred between the middle two M9 straps of its column. The table gives the pad centres,
with H = 165.780 um.

======  ===========================  ==============================  ===========
Net     x (um)                       y (um)                          Pads
======  ===========================  ==============================  ===========
VDD     10 + 50i, i = 0 to 6         H - 20 - 50j = 145.78, 95.78,   21
                                     45.78 (j = 0 to 2)
VSS     35 + 50i, i = 0 to 5         as VDD                          18
======  ===========================  ==============================  ===========

The two pads at y = 145.78 um over the keep-out (VDD at x = 10, VSS at
x = 35) feed the PLL and are no sources of this block, and the M9 straps
under them stop below the keep-out. Every other pad lies wholly on the die
and over the mesh. The drop analysis takes three points on each of the four
straps under a pad, 12 a pad, from 20 VDD and 17 VSS pads.

3.7 Clock trees
---------------

3.7.1 Release 1.3
~~~~~~~~~~~~~~~~~

The core tree of ``clk`` and the fabric tree of ``hclk`` are built by the
tree builder from their ports through the clock muxes, with BUFx12 cells
and a skew bound of 30 ps. Each memory is taken off the tree while it is
built and then hangs on a leaf buffer of its own, beside the buffer of the
nearest register leaf and on the same input net, so that it sees the
registers' insertion delay without loading their leaf.

``tck`` reaches the core and fabric trees through the muxes, and the TAP,
its status registers (``u_bist_status_sync``, ``bist_done_tck`` and
``bist_fail_tck``) and the lockup latches that stitching puts after them
directly.
In test modes ``tck`` drives every register, so its tree balances the two
mux inputs against each other for shift and capture. The directly clocked
registers run on ``tck`` alone in the functional mode and need no balance
with the muxed trees, because scan shift leaves them only through the
lockup latches. They hang on the buffer ``clkbuf_tap_root``, which stays
off the pin while the other trees are built and then gets a short tree of
its own, at 69 to 95 ps from the pin against 110 to 561 ps when the builder
balanced them with the muxed trees (run R16).

The table gives the late arrival of the core clock at each group of clock
pins in the release 1.3 layout, with sign-off's extraction and the 5% late
derate, in the functional mode (run R39). The shift mode adds 70 ps at SS
and 38 ps at FF to every core group, the length of the ``tck`` path to the
mux.

===============================  ======  ============  =========  ============  =========
Group                            Pins    SS mean (ps)  SS spread  FF mean (ps)  FF spread
===============================  ======  ============  =========  ============  =========
Slice clock pins                 4       234.8         21.2       149.5         19.5
Ungated registers                2,042   439.0         40.8       268.6         27.7
Registers behind the 31 gates    2,031   445.6         38.0       267.3         24.9
``rx_data`` input registers      192     459.2         6.6        282.8         6.3
``sym_*`` output registers       65      429.4         15.0       263.4         11.5
Top memories                     4       458.4         3.4        280.1         3.6
Slice registers, pin + internal  17,528  432.8         47.8       267.7         31.2
TAP branch (``tck``)             76      151.5         16.8       86.7          14.9
===============================  ======  ============  =========  ============  =========

The tree runs from the port through a buffer to the mux (55.6 ps at SS),
which stands 50 um from the pin between the memory columns, and then
through eight BUFx12 levels to the registers. Its depth is set by the
slices: their registers lie 184 to 210 ps behind the slice pin, and the
trunk reaches the pins of ``u_slice2`` and ``u_slice3`` about 20 ps after
those of ``u_slice0`` and ``u_slice1``. The builder balances the top's
registers to the latest slice registers, so the registers nearest the root,
the ``rx_data`` input registers and the hold registers of the window among
them, get chains of leaf buffers and end 20 ps after the mean. Gated and
ungated registers agree within 7 ps on average; the gates of the master
weights differ by up to 30 ps among themselves.

The top holds 3,445 hold cells and each slice 1,183. The table gives the
top's by the class of the endpoints they pad, with the slack that those
endpoints keep beyond the 10 ps margin at FF (run R39). The clock-tree
stage inserted 1,931 of them and the route stage 1,514.

===========================  =====  =========  ================  =================
Class                        Cells  Endpoints  Worst above (ps)  Median above (ps)
===========================  =====  =========  ================  =================
``rx_data``, ``rx_valid``    1,237  193        13.6              29.3
AHB inputs                   247    87         31.4              39.3
``scan_in``                  207    16         36.0              75.6
Other inputs                 11     1,024      7.3               41.0
Scan, between core branches  995    860        9.5               18.1
Scan, TAP lockup to a gate   40     2          125.7             131.0
Register into memory         220    200        10.1              25.7
Register to output port      105    36         37.6              68.2
Register to register         383    165        14.1              32.2
===========================  =====  =========  ================  =================

Most cells pad endpoints that end far above the margin. The two repairs
pad on different estimates, placement wires at the clock-tree stage and
global routes at the route stage, and both time the ports against a
reference that the flow's timer places earlier than sign-off's (6 to 70 ps
on outputs, *Lescar-RNEQ constraints*, known limits), so the port classes
carry the largest surplus. The 40 cells on the TAP lockups, 20 on each of
``scan_lockup_2_3`` and ``scan_lockup_3_5``, pad paths into ``clk``
registers in the functional mode that keep 136 and 146 ps of hold at FF.

3.7.2 Plan for release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 lays the top out anew with the slices as they are. The plan
changes how the core tree is built and how hold is repaired, not the
constraints or the port references. The table gives each measure with
what it is expected to remove and what it risks. Figures are estimates from
the tables above, at FF where hold is concerned.

===  ============================================================  ============================================  ============================================
No.  Measure                                                       Expected                                      Risk
===  ============================================================  ============================================  ============================================
P1   The core clock mux stays where placement puts it, between     no change; the port wire keeps one buffer     none beyond release 1.3's
     the memory columns, 50 um from ``clk``. Standing at the pin   (26 ps at SS)
     it would move the root 130 um further from the slice pins,
     whose trunk sets the tree's depth.
P2   The trunk reaches the four slice pins at one arrival, with    insertion of every core group down by the     the trunk runs along the strip, whose west
     larger clock buffers (BUFx16f, BUFx24) on its upper levels    trunk's gain, 20 to 60 ps at SS, and setup    end is the top's most congested area; larger
     and a BUFx24 root, and the top's register regions tap it at   gains the derate on it; no hold cell on scan  drivers raise the slew on their nets; the
     the level that matches the slice registers.                   paths, whose ends share the trunk (K-1), and  slices' internal 198 ps stays; paths across
                                                                   about a tenth of the gain on port paths       the slice pins allow 37 ps earlier or 85 ps
                                                                                                                 later (K-2)
P3   Gates stay where placement puts them and the builder          none by itself                                none
     balances gated and ungated branches by level, as now. No
     gate is copied: the gates agree within 7 ps of the ungated
     mean, a copy adds a branch and so more chain links across
     branches unless P5 orders them, and equivalence must pair
     every copy (K-11).
P4   The ``rx_data`` input registers are built 20 ps early at SS,  about 12 ps at FF, some 140 of the 1,237      ``in_data`` to ``hold_data`` and to the next
     toward the mean that references their budget, as pin latency  cells on ``rx_data``, less about 28 new ones  chain flop lose the same hold slack;
     that the builder turns into skew. The hold registers behind   on paths that ``in_data`` launches (K-9)      ``rx_*`` setup keeps about 178 of 198 ps
     ``u_hold_gate`` stay where they are.
P5   Once the tree stands, each run of scan flops that stitching   in release 1.3 all 1,035 scan cells pad       chain wire; the chain table's wire column,
     linked directly, between ports, lockups and slice pins, is    links between leaves and the 2,149 links      the test note and the shift simulation must
     taken again leaf by leaf, the nearest leaf next, keeping its  within one leaf need none; with every leaf    read the netlist after the tree (K-5)
     first and last flop, its members and its synchronizer pairs.  contiguous the leaf changes fall from about
     No latch is added and no chain changes length (K-5).          2,004 to 422 (K-1), so most of the 995 cells
                                                                   between core branches
P6   Hold is repaired once, on global routes, to the 10 ps         by the R39 surplus, about 1,700 of the top's  a miss at sign-off if the removal misjudges
     margin; the clock-tree stage repairs setup only. A removal    3,445 cells, most on the port classes, and    a path; the repair on global routes places
     stage of its own after the last repair takes out hold cells   about 8 of the 20 cells on each TAP lockup    every cell in the crowded west region, so if
     while every endpoint they pad keeps the margin: it shares     path (K-3)                                    its overflow rises the input-port classes
     each endpoint's surplus among the cells on its paths, times                                                 keep their repair at the clock-tree stage
     again after each batch in all four modes at SS and FF with                                                  (K-8)
     sign-off's extraction, routes the rejoined nets
     incrementally and puts back every cell whose endpoint ends
     below the margin. Paths into memory pins are left alone
     (K-4). No stage after it repairs hold (K-7).
===  ============================================================  ============================================  ============================================

The memories keep their leaf buffers beside the nearest register leaf, the
TAP branch stays off the pin, and the fabric tree and its ``tck`` delay line
are built again against the new core tree (K-10). Spare cells are locked
from the spare stage on, and the floorplan check's spare rules also run on
the final layout (K-6).

The plan was reviewed before any trial; the findings K-1 to K-11 of
*Lescar-RNEQ design review* changed P2 to P6 as the table now gives them.

**The slice.** The first plan kept the release 1.2 slice. Its four copies
hold 4,732 hold cells, more than the top, 642 of each slice's 1,183 on scan
paths (run R39), so the second part of release 1.4 lays the slice out anew
with two of the top's measures. Nothing else of the slice changes: RTL,
constraints, outline, pins, power grid, placement, spare groups and the
chain segments' ends stay, so the slice's placement stage gives the release
1.2 placement again.

===  ============================================================  ============================================  ============================================
No.  Measure                                                       Expected                                      Risk
===  ============================================================  ============================================  ============================================
S1   P5 in the slice: once the tree stands, each of the slice's    most of the 642 cells on scan paths; in a     the shift simulation and the test note's
     four chain segments, from its ``scan_in`` pin to its          first build of the tree stage the leaf        chain table must read the slice's final
     ``scan_out`` pin, is taken again leaf by leaf, keeping its    changes fell from 1,418 to 150 and the chain  netlist, since the order inside each segment
     first and last flop and its members. The top's chains, its    wire from 9,161 to 6,705 um                   changes while its ends do not
     lockups at the slice pins and the segment lengths stay.
S2   P6 in the slice: the same removal stage after the slice's     by R39's removal estimate about 573 of the    a miss at sign-off if the removal misjudges
     last hold repair, to the same margin, with paths into the     1,183 cells, most on the port classes         a path; the slice's timing views change
     capture memories left alone.                                                                                with it (below)
===  ============================================================  ============================================  ============================================

The slice's timing views set what the top's tree and repairs work against.
When a slice with 399 fewer cells came in R30, the top's setup repair on
global routes inserted 4,046 buffers and the top ended 2,989 cells larger at
+23.9 ps. The new slice is therefore decided before the top: its own
sign-off must hold the bounds of release 1.4, and the top's trial t3 is
built on its views and on the release 1.2 slice's and compared at global
routing (setup in every mode, hold cells by class, cells added by each
repair, overflow). The new slice is adopted if the trial on its views keeps
setup within 5 ps of the trial on the release 1.2 views and adds fewer
cells over it than the four slices give up; otherwise the cause is found
and steadied, or the release 1.2 slice is kept by its sums. A new slice
gets its own sums, spare groups (at the same sites), Liberty at SS, TT and
FF and abstract.

The new slice passed its own sign-off with 474 hold cells against 1,183,
+38.2 ps of setup and 22.149 mW, but the top's trial on its views lost
39.2 ps of setup on t3's own placement and added 1,206 hold cells, most of
them on paths into the top's memories and on scan links, which follow the
tree that the builder lays against the views (run R42). Release 1.4
therefore keeps the release 1.2 slice by its sums. The new slice remains
buildable with ``make slice`` for trials.

The top is built on the release 1.2 slice with P1, P3, P5 and P6, and the
trim stage gives setup slack beyond 40 ps back as smaller cells. P4 is left
out, because the tree builder turns its pin latencies into skew targets for
every clock: with it the top's tree took 371 buffers instead of 267 and its
clock power rose by 0.37 mW. The top meets setup (+41.6 ps) and hold (+11.3
ps) at sign-off with 1,839 hold cells against 3,445 and 19,639 placed cells
against 21,289 (spare cells aside), and the block's power at the capture window is 119.8 mW
against release 1.3's 119.9 mW (run R44).

Release 1.5 lays the top out again with the same plan, after a mend of
the AHB slave. In its first layout the tree of ``clk`` took 245 BUFx12
cells against 218 for the same registers, because placement had put a few
registers of gated groups far from the rest, and each got a leaf of its
own (``u_window.u_hold_gate`` took 30 buffers for 222 registers, against
12). The block then came out at 119.96 mW. The top's tree builder now sizes
each cell by its load, from BUFx4 to BUFx12. The top meets setup (+89.4
ps) and hold (+11.1 ps) at sign-off with 1,570 hold cells and 19,541 placed
cells (spare cells aside), its clock tree takes 1.48 mW against 1.57 in
release 1.4, and the block's power at the capture window is 119.7 mW (run
R46).

3.7.3 Trials
~~~~~~~~~~~~

The measures were tried on the present sources through the clock-tree
stage and global routing (run R40), beside release 1.3's own tree read
through the same stage. The table gives the trial that the second part
starts from against release 1.3, after the repair on global routes.

=====================================  ===========  ==========================
Figure at global routing               Release 1.3  P4 and P5, hold at both
                                                    stages (trial t3)
=====================================  ===========  ==========================
Hold cells of the top                  2,882        2,702
Of them on scan paths                  722          250
Setup, ``func`` at SS (ps)             +72.8        +50.3
Hold, worst at FF (ps)                 +11.1        +11.7
Overflow over the adjusted capacity,   2,658 / 142  1,990 / 133
die / west region (tracks)
=====================================  ===========  ==========================

P1 stands: with the mux at the pin the tree's latency rose by 80 ps. P2 is
dropped: the larger trunk buffers left the latency as it was and the
repair on global routes ran out of buffers. P5 takes most cells off the
scan paths and shortens the chain wire by a quarter. P4 brings the slice
pins together and the input registers ahead of the mean, but the tree
comes 27 ps later and the registers it launches into need more cells, so
its net gain is small. Hold on global routes alone gave the fewest cells
without raising the west region's overflow, but less setup; the second
part keeps the repair at both stages and relies on P6's removal stage for
the surplus. The figures that the routed layout is expected to reach are
given with their reasons in R40.

4 Spare cells and revision
==========================

4.1 Group
---------

Both levels carry groups of spare cells, so that a logic fix after tape-out
can be made in the metal layers alone. One group serves the fixes that a
block like this meets, as the table shows. The kit has no two-input mux, so
an AO22 with one of the group's inverters on its select stands in for one.
All cells are LVT, the flavour of the design's flops and clock buffers, and
x1 or a mid drive, because a spare must drive a local net without help.

==========  =========================  =====  ==========================================
Kind        Cell                       Count  Typical fix
==========  =========================  =====  ==========================================
nand2       NAND2x1_ASAP7_75t_L        2      gated enable, changed compare
nor2        NOR2x1_ASAP7_75t_L         2      gated enable, changed compare
inv         INVx1_ASAP7_75t_L          2      inverted polarity, mux select
xor2        XOR2x1_ASAP7_75t_L         1      changed compare, inverted polarity
aoi21       AOI21x1_ASAP7_75t_L        1      added term in a condition
oai21       OAI21x1_ASAP7_75t_L        1      added term in a condition
ao22        AO22x1_ASAP7_75t_L         1      mux on a data bit
buf         BUFx4_ASAP7_75t_L          1      a long or added connection
dffr        DFFASRHQNx1_ASAP7_75t_L    1      added status bit or register stage
tiehi       TIEHIx1_ASAP7_75t_L        1      holds the flop's set and reset inactive
tielo       TIELOx1_ASAP7_75t_L        1      holds every other input low
==========  =========================  =====  ==========================================

A group takes 1.545 um2. Every input hangs on the group's own tie-low net,
but for the flop's set and reset, which hang on its tie-high net, so one tie
cell of each polarity serves the group. The flop's clock pin is tied low, so
no clock tree reaches it, and the outputs stay open.

4.2 Spacing and total
---------------------

Every point of a level's standard-cell rows must lie within 20 um of a cell
of every kind, because a spare that far away costs about 15 ps of repeated
wire at SS. The memories, the
slices and the keep-out hold no rows and are left out. The sites, in the
settings of each level, are:

* slice: a lattice of 16 x 20 um under the memories (x = 8, 24, 40, 56 um,
  y = 11, 31, 51, 71, 91 um) and two sites between the memories (x = 32 um,
  y = 113 and 133 um), 22 groups;
* top: every 24 um along the southern strip (x = 12 to 324 um, y = 11 um),
  three in the column between the west memories (x = 22.5 um, y = 42, 72
  and 100 um), two above them (y = 117 um), and two in the strip between the
  keep-out and slice 0 (x = 43 um, y = 138 and 158 um), 21 groups.

The lattices leave about 18 um to the farthest row point. The slice needs
more groups than its spacing alone, since the spares must make at least 1%
of the placed cells. They may take at most 3% of the cell area. The table
gives the plan's figures against the placed cells of release 1.2 (run R34),
as the floorplan check reports them.

======  ======  =========  ===========  ===========  ============  ============
Level   Groups  Cells      Area (um2)   Share of     Share of      Farthest row
                                        cells        cell area     point (um)
======  ======  =========  ===========  ===========  ============  ============
slice   22      308        34.00        1.41%        0.95%         18.5
top     21      294        32.46        1.77%        1.15%         18.0
======  ======  =========  ===========  ===========  ============  ============

The spares add 0.4 points to the slice's starting utilization (53.9% from
the synthesized netlist with its scan twins, 54.3% with the spares) and 0.1
point to the top's rows (2,721 um2 of the strip and the west region after
global placement, 2,753 um2 with the spares).

4.3 Insertion
-------------

The stage ``5_2_spares`` places the groups after global placement, at their
sites, and the detailed placement that follows legalizes them within about
2 um. Cells and tie nets are dont_touch, so sizing, buffering and removal
leave them alone, and the router's tie-fanout repair reports them as held.
The scan swap comes before the stage and stitching takes only scan flops,
so the spares stay outside the 16 chains. *Lescar-RNEQ test note* gives
what a fix with a spare flop costs in scan.

4.4 Revision pairs
------------------

The top's revision (*Lescar-RNEQ interface*, CONFIG and IDCODE) comes from
four pairs of tie cells, ``u_revision.g_bit[k].u_high`` and ``u_low``. The
same stage moves each pair to the centre of its bit's loads, the unused cell
beside the used one, and holds both cells and the bit's net as dont_touch.
Both cells' output pins are upright M1 bars, so a fix moves the bit's V1 via
from one bar to the other along an M2 track, or through the M3 above the
old via where the two bars do not share the via's track. The rehearsal of
such a fix is described in *Lescar-RNEQ hand-off set*.

4.5 Reach of the top's spares
-----------------------------

The fix of release 1.3 (*Lescar-RNEQ hand-off set*, section 7.4) showed
that in the top the spacing rule of section 4.2 is not enough near the
register file. A fix can only branch on M2 to M4, so it can only tap a net
whose wire stays on M4 and below. In the released top the
decode signals of the register file mostly run on M5 to M7 and could not be
tapped. The fix rebuilt the word decode from the outputs of the address
registers instead, which stay on M2 to M4, at a cost of about ten more
gates than a tap of the decode would have taken.

The clock met the same limit. The only leaf of the core clock tree near the
register file with its wire on M4 and below was ``clknet_leaf_31``, and
this leaf decided the group of the new flop (group 14, at x = 23 um,
y = 42 um). A later spare plan should put a group within reach of each
leaf that clocks the register file, and keep a flop in every group near
the register file.

5 Routing layers
================

The table gives the layers of each level.

=====  ===============  ===================  ==============================
Level  Signals          Supply               Pins
=====  ===============  ===================  ==============================
slice  M2 to M6         M1, M2, M5, M6       signals on M3 and M5, supply M6
top    M2 to M7         M1, M2, M5 to M9     signals on M4, M5, M6
=====  ===============  ===================  ==============================

Note that the top router must keep signals off M7 over the slices. The slice
view blocks M1 to M6 over its whole outline, and the routing stage blocks M7
over each slice while it routes. The blockages overlap the M7 straps, so
they are removed from the routed database once the wires stand.

6 Checks
========

``make check-floorplan`` holds each placed level and the flow's settings to
the targets below. ``make check-floorplan-broken`` shows that the check
rejects a slice DEF with a turned memory, a stray pin and a pin out of
order, and ``make check-floorplan-spares-broken`` that it rejects a slice
DEF without spare group 0.

===============================  ==========================================================
Target                           Rule
===============================  ==========================================================
Slice utilization                cells, taps and memories over the core, 54% within 3 points
Slice outline and slice origins  multiples of 0.576 um in x and 0.54 um in y
Channels                         at most 10 um between neighbouring slices
Top outline                      width twice the height within 0.576 um
Keep-out                         no cell, pin, wire or grid shape in x 0 to 40 um, y H - 40
                                 to H, with placement and M1 to M9 routing blockages
Macro orientation                R0, R180, MX or MY, and R0 for every slice
Pins                             slice pins on the south edge on M3 or M5, top pins on
                                 the edges of section 3.5, west pins below the keep-out
Pin order                        every signal pin in the pin-order file, each group on
                                 its edge, layers in turn, tracks and span (1 um
                                 tolerance) in the listed order, one track clear of the
                                 straps within 2 um of the edge
Routing layers                   settings and wires end at M6 (slice) and M7 (top), slice
                                 grid at M6
Scan                             every plain flop swapped for its scan twin, apart from
                                 the TAP, the flops with an asynchronous reset and the
                                 spare flops
Spare groups                     every site of section 4.2 with its complete group within
                                 8 um, inputs on the group's tie nets alone, outputs open
Spare reach                      every row point within 20 um of a cell of each kind
Spare share                      at least 1% of the placed cells, at most 3% of their area
Revision pairs                   both cells of each bit within 3 um, exactly one driving,
                                 revision read from the drivers (top)
===============================  ==========================================================
