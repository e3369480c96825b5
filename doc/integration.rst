.. ===========================================================================
.. integration.rst: chip integration notes for Lescar-RNEQ
.. ===========================================================================

=============================
Lescar-RNEQ integration notes
=============================

1 Design
========

Lescar-RNEQ is one lane's recurrent neural equalizer. The chip carries eight
instances, one per lane, each a hard block of 331.560 x 165.780 um with its
own 40 x 40 um keep-out for the lane PLL in its north-west corner. The block
is delivered as GDS, LEF, Liberty, netlist, SPEF and SDC of the top
``rneq_top``, with the same views of the slice ``rneq_slice`` that it
contains. The functional behaviour is given in the functional
specification, the ports and registers in the interface document, and the
outline, pins and power grid in the floorplan document.

2 Connections
=============

The table lists what the chip must provide at the block's edges.

=======================  ==========================================================================
Item                     Requirement
=======================  ==========================================================================
``clk``                  1.0 GHz from the lane PLL, entering on the west edge below the keep-out
``rx_*``                 from the front end on the west edge, valid 400 ps after ``clk``
``sym_*``                to the lane's back end on the east edge, required 500 ps before ``clk``
``hclk``, ``ahb_*``      500 MHz fabric clock and AHB-Lite bus on the south edge, 1.1 ns budgets
``hresetn``              asserted at any time, released synchronously to ``hclk``
``rst_n``                asserted at any time, released at any time; the block synchronizes it
``trst_n``               low at power-up, released while ``tms`` is high
``tck``, TAP, scan       100 MHz test clock and pins on the south edge, 4.5 ns budgets
Supply                   VDD and VSS bumps on a 50 um pitch over the block; M8 and M9 are the
                         block's, and the two bumps over the keep-out feed the PLL only
=======================  ==========================================================================

3 Test
======

3.1 TAP
-------

The TAP is the block's own, with a 4-bit instruction register. Its
instructions are IDCODE (0001, reads 0x1A5C0001), SCAN_MODE (0100),
BIST_RUN (0101), BIST_STATUS (0110) and BYPASS (1111 and every unused code).
The chip may chain the eight lanes' TAPs. ``tdo`` changes on the falling
edge of ``tck``.

3.2 Scan
--------

SCAN_MODE puts ``tck`` on every clock tree of the block and bypasses the
reset synchronizers. The 16 chains then shift with ``scan_en`` high. Chain j
runs from ``scan_in[j]`` through a head segment of top registers, a lockup
latch, chain j mod 4 of slice j/4, the slice's own lockup latch and a tail
segment of top registers to ``scan_out[j]``. ``scan_out`` is zero outside
test mode. The chains are stitched by placement in the layout flow. Every
chain holds 1,358 registers (a head of 131, a slice chain of 1,094 or 1,095
and a tail that makes up the difference), and each inverts 1,357 times,
because the kit's scan flops have an inverting output only. Besides the 16
head latches and the four end latches of each slice, nine lockup latches
stand where a chain leaves a segment of registers clocked by ``tck`` or by
the fabric tree. The scan test note gives the stitching order and the
shift simulation.

3.3 Memory BIST
---------------

BIST_RUN, or the BIST command over AHB, runs March C- over all twelve
memories at the core clock in about 2,600 cycles. BIST_STATUS and the BIST
register give done and one fail bit a memory (memories 0 to 3 in the top,
4 + 2k and 5 + 2k in slice k).

4 Status of the views
=====================

Both levels are routed and streamed to GDS, and ``make handoff`` collects
their GDS, LEF, Liberty, netlist, SPEF and SDC into ``build/handoff``. The
block is not signed off: the open items stand in the project's pending list
and in its README. The BIST result on the final netlist is not yet shown by
simulation; the RTL simulation of the TAP-driven run passes over all twelve
memories.
