.. ===========================================================================
.. integration.rst: chip integration notes for Lescar-RNEQ
.. ===========================================================================

=============================
Lescar-RNEQ integration notes
=============================

1 Design
========

Lescar-RNEQ is one lane's recurrent neural equalizer. The chip carries eight
instances, one for each lane, each a hard block ``rneq_top`` of 331.560 x
165.780 um with its own 40 x 40 um keep-out for the lane PLL in its
north-west corner. The block contains four instances of the hard slice
``rneq_slice`` (63.936 x 143.640 um) and twelve 256 x 64 memories. The
functions are given in the Lescar-RNEQ functional specification, the ports
and registers in the Lescar-RNEQ interface, and the outline, pins and power
grid in the Lescar-RNEQ floorplan.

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
``tck``, TAP, scan       100 MHz test clock and its pins on the south edge, 4.5 ns budgets
Resets                   ``rst_n``, ``hresetn`` and ``trst_n`` on the edges of their clocks (section 3)
Supply                   VDD and VSS bumps over the block on M9 (section 4)
=======================  ==========================================================================

The unused AHB inputs ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock``
may be tied to any value.

3 Clocks and resets
===================

The three clocks are asynchronous to each other, and every crossing between
them is synchronized inside the block. The table gives the resets.

===========  ==========  =======================================================================
Reset        Clock       Requirement
===========  ==========  =======================================================================
``rst_n``    ``clk``     asserted and released at any time. The release is synchronized on
                         ``clk``, except in test mode, where the pin drives the core reset
``hresetn``  ``hclk``    released synchronously to ``hclk``, as AHB-Lite requires
``trst_n``   ``tck``     low at power-up, released while ``tms`` is high
===========  ==========  =======================================================================

The chip must hold ``trst_n`` low from power-up, because test mode, which
selects the clock of both internal trees, is unknown until the TAP is
reset. Test mode must
change only while ``clk`` and ``hclk`` are held low, because the clock muxes
can glitch when their select changes under a running clock.

4 Power and bumps
=================

The block is fed from a grid of 16 um square bumps on M9 at a pitch of 50
um, anchored at the keep-out. The table gives the pad centres relative to
the block's origin.

======  ===================  =====================  ====
Net     x (um)               y (um)                 Pads
======  ===================  =====================  ====
VDD     10 + 50i, i = 0..6   145.78, 95.78, 45.78   21
VSS     35 + 50i, i = 0..5   145.78, 95.78, 45.78   18
======  ===================  =====================  ====

The two pads at y = 145.78 um over the keep-out (VDD at x = 10 um and VSS
at x = 35 um) feed the lane PLL only. The block's M9 straps stop below the
keep-out, so these pads are not connected to the block and are not among
its sources in the drop analysis, which takes 20 VDD and 17 VSS pads. The
chip must connect them to the PLL's supply.

The figures below come from the sign-off run R46, at the capture
window of the workload, which is the peak load of the specification.

==========================================  ==========================  ====
Figure                                      Value                       Run
==========================================  ==========================  ====
Power at the peak load                      119.7 mW                    R46
Static IR drop of the top                   1.70% on VSS, 1.28% on VDD  R46
Static IR drop of the slice                 0.20%                       R46
==========================================  ==========================  ====

5 Eight lanes
=============

Each lane is a separate instance with its own PLL keep-out and its own
pair of PLL pads, so every lane needs a PLL placed in its north-west
corner. To keep one bump grid across the chip, lanes placed side by side
must stand at a pitch that is a multiple of 50 um, at least 350 um in x
and 200 um in y.

The eight TAPs can be chained, with ``tck``, ``tms`` and ``trst_n`` shared
and the ``tdo`` of each lane driving the ``tdi`` of the next. Each TAP then
adds 4 bits to the instruction path and 1 bit (bypass) to the data path,
and all eight report the same IDCODE. ``tdo`` is driven low outside the
shift states and is never high impedance, so the lanes' ``tdo`` pins cannot
share one wire. SCAN_MODE must be loaded into every lane before its chains
shift.

The 16 scan inputs and outputs of each lane are not shared inside the
block. A chain continued at chip level from one lane into another needs a
lockup latch between them that opens on the falling edge of ``tck``,
because each lane's trees are balanced only within the lane.

6 Test access
=============

The TAP has a 4-bit instruction register with IDCODE (0001, reading
0x5A5C0001, revision 5), SCAN_MODE (0100), BIST_RUN (0101), BIST_STATUS
(0110) and BYPASS (1111 and every unused code). SCAN_MODE puts ``tck`` on
every clock tree of the block, bypasses the core reset synchronizer and the
AHB slave's copy of the core reset, and enables ``scan_out``. The 16 chains
then shift with ``scan_en`` high. Each chain
runs through a head of top registers, a lockup latch, one chain of one
slice, the slice's end latch and a tail of top registers. The chains hold
1,357 or 1,358 registers, 21,719 in all, CMD_REFUSED among them. They
contain 40 lockup latches. Of these, 16 head latches and 16 slice end
latches come from the RTL, and 8 were added by stitching where a head
passes from the fabric tree or the TAP's ``tck`` branch to another tree.

BIST_RUN, or the BIST command over AHB, runs March C- over all twelve
memories at the core clock in about 2,600 cycles. BIST_STATUS and the BIST
register give done and one fail bit for each memory (memories 0 to 3 in the
top, 4 + 2k and 5 + 2k in slice k). The TAP-driven run on the final
netlists passes on all twelve memories, and the same run with a faulty
memory model sets all twelve fail bits.

The version field of IDCODE (bits 31:28) is the block's revision, which
CONFIG also returns in bits 7:4. It is set by one pair of tie cells for
each bit, so a metal-only change can alter it, one tie-cell pair a bit.
Chip software and test programs should therefore read the revision rather
than compare a fixed IDCODE. The values of each release are given in the
Lescar-RNEQ interface, section 8.

The Lescar-RNEQ test note gives the instructions, the test mode, every
chain and lockup latch, the shift and BIST procedures and their simulation
results.

7 Views
=======

Both levels are signed off. Sign-off ended in SIGNOFF PASS for the slice
(28 checks passed) and for the top (29 checks passed, with the slice's
verdict) in R46, with no DRC or router violation, and the views below come
from its layouts. The slice is that of release 1.2, by its sums. ``make
handoff`` collects them for each level, with this note and the test note,
and writes their sums.

=======================  =============================================================  ======
View                     Content                                                        Source
=======================  =============================================================  ======
GDS                      routed layout with the kit's cells merged in, the top with     R46
                         the slice's layout. The memory cells ``fakeram_256x64`` are
                         empty, because the kit has an abstract of them only
LEF                      abstract with pins and obstructions. The slice blocks M1 to    R46
                         M6 over its whole outline
Liberty SS, TT, FF       timing model of the routed level at 0.63 V and 100 C, 0.70 V   R46
                         and 25 C, and 0.77 V and 0 C
Netlist                  routed Verilog netlist with clock trees and repair buffers,    R46
                         without fill, decap and tap cells
SPEF                     parasitics extracted from the routed layout                    R46
SDC                      one file for each mode (``func``, ``shift``, ``capture``,      R46
                         ``mbist``) and corner (SS, FF), with the port budgets written
                         out against fixed reference pins
Black-box Verilog        ports of the level only, in the order of the netlist           R46
Pin-order file           order of the pins along each edge, by interface and bit        R46
Pin table                every pin with its edge, layer and offset, from the final DEF  R46
=======================  =============================================================  ======

The hand-off is read back as an integrator would: the top timed on its
netlist, SPEF and resolved constraints with the slice as a black box
through its LEF and Liberty, the slice's black box compiled with the top's
RTL, and each LEF's pins compared with the final DEF. The slack figures
come from the sign-off runs, each the worst over the four modes and three
corners.

=====  ===========  ==========  ====
Level  Setup (ps)   Hold (ps)   Run
=====  ===========  ==========  ====
slice  +30.6        +12.3       R46
top    +89.4        +11.1       R46
=====  ===========  ==========  ====

8 Not covered
=============

The following are not covered by the block's own checks:

- The chaining of the eight TAPs and chains across lanes, which has not
  been simulated.
- The PLL, its supply and the two pads over the keep-out.
- The memory layout inside the GDS, which the chip must supply for
  ``fakeram_256x64``.
