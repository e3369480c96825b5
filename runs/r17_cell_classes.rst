.. ===========================================================================
.. r17_cell_classes.rst: where the top's added cells come from
.. ===========================================================================

=========================================
R17 Where the top's added cells come from
=========================================

1 Classes
=========

``scripts/cell_classes.py`` reads a level's synthesized netlist and its
final DEF, dates each added cell by the first stage DEF that holds it, and
counts by sign-off's rules (blocks, memories, fillers, decaps, taps and end
caps aside). On the top of R10 it gives the 25,313 placed cells of R12:
14,405 synthesized, 59 rebuilt by setup repair, and 10,967 added. The table
splits the added cells by class and stage.

==================================  ========  =========  =======  ======
Class                               Stitch    Tree       Route    Total
==================================  ========  =========  =======  ======
clock tree, memory leaves included  0         277        0        277
port buffers                        0         324        0        324
setup repair, buffers               1,340     46         103      1,489
setup repair, logic                 51        26         0        77
hold repair                         1         1,563      2,377    3,941
slew, capacitance and long wires    584       43         4,208    4,835
tie cells and scan lockups          24        0          0        24
==================================  ========  =========  =======  ======

2 Where they sit and why
========================

- Slew and long-wire buffers (4,835). 4,208 came from the held-port repair
  after global routing, which ran a full ``repair_design``. Its log reads
  ``Found 3609 net(s) into or over blocks that need sharper edges`` and
  ``Inserted 4834 buffers in 4551 nets``: the router sharpens edges near
  hardened blocks by a crosstalk rule of its own (71 ps), which sign-off does
  not judge (its limit is the Liberty's 320 ps). Only 192 of them feed the
  scan enable, which the repair is there for. They sit along the strip under
  the slices and on the buses between the west region and the strip (window
  data into and out of ``u_window``, capture read data, memory write data).
- Hold buffers (3,941). 1,390 pad the ``rx_data`` inputs into ``u_window``,
  whose leaf of the ``clk`` tree arrives about 60 ps after the mean that
  references the inputs (the tree spreads from 245 to 463 ps). 1,361 pad
  scan paths between gated and ungated branches of ``clk``, which the
  builder leaves 172 ps apart (``clk reaches a clock gate ... 172.2 ps
  before its last register``). Twelve sit on ``rst_n``, for the removal
  check that shift and capture time through the synchronizer's bypass.
- Setup buffers (1,489), mostly on the window bus into ``u_window`` and the
  outputs of ``sym_data``, are spread along the strip.

3 Fixes
=======

The held-port repair now runs once, after the tree, with the case-analysis
option instead of lifting the case analysis (R15 commit series), and the
ECO stage mends any slew, capacitance or fanout limit that routing breaks.
The scenes of R15 and the TAP branch of R16 took out part of the hold
padding. The trial layouts were timed by sign-off's ``slack`` and
``electrical`` checks, which passed (setup +32.8 ps, hold +15.2 ps, no
limit broken).

==================================  ========  ===========  ===========
Class                               R10       R15 and R16  and held-port
                                                           repair
==================================  ========  ===========  ===========
clock tree                          277       263          263
setup repair                        1,566     1,530        1,775
hold repair                         3,941     3,540        3,523
slew, capacitance and long wires    4,835     4,732        1,493
placed cells                        25,313    24,774       21,763
flow setup / hold, func SS (ps)     +35.3     +34.6        +11.5
==================================  ========  ===========  ===========

The flow's setup at the slow corner fell to +11.5 ps on the read-back of
``u_capture.read_data`` from slice 3, which the edge buffers had sped up.
Sign-off read +32.8 ps there.

The clean rebuild of R20, which adds the pin order of R13, gives the classes
below.

==================================  ========  ========
Class                               R10       R20
==================================  ========  ========
clock tree                          277       238
port buffers                        324       313
setup repair                        1,566     1,670
hold repair                         3,941     4,671
slew, capacitance and long wires    4,835     1,141
tie cells and scan lockups          24        26
placed cells                        25,313    22,464
==================================  ========  ========

The hold padding rose with the pin order: 1,073 buffers on ``rx_data``
into ``u_window`` and 1,592 on scan inputs, against 1,390 and 1,361 on the
layout of R10. The slice rose from 22,715 to 23,232 placed cells, 312 of
them hold buffers and 213 setup repair, and was not analysed further.

4 Not fixed
===========

The ``rx_data`` and scan-path hold padding keep their causes: the ``clk``
tree's spread and chains that cross gated branches without a lockup. A
chain order by gated branch, or balanced gated branches, would remove most
of the 1,361 scan-path buffers, and planning the window bus (registers
under each slice or a pipeline stage) most of the long-wire and setup
buffers. Both change stitching or the floorplan and were left for a later
build. The removal check on ``rst_n`` in test modes keeps its twelve
buffers, since a false path there would need a proof.
