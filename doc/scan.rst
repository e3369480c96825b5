.. ===========================================================================
.. scan.rst: scan chains of both levels and their shift test
.. ===========================================================================

========================
Lescar-RNEQ scan chains
========================

1 Design
========

Lescar-RNEQ has 16 scan chains that shift on ``tck`` while the TAP holds
SCAN_MODE and ``scan_en`` is high. Chain j enters at ``scan_in[j]``, runs
through a head segment of top flops and the AND gate
``g_chain[j].u_head_gate`` into the head lockup latch
``g_chain[j].u_head_lockup``, through chain j mod 4 of slice j/4 and that
chain's end latch ``g_chain[j mod 4].u_lockup``, and then through a tail
segment of top flops that ends at the tail register ``tail_q[j]``.
``scan_out[j]`` is the AND of the tail register and test mode.

The head gate passes the chain only while ``scan_en`` is high. It holds the
slice's scan input low in functional mode, so the stitched head segment
changes nothing that the slice sees, and the top's netlist stays equal to
its RTL in that mode. The gate is a kit AND2 cell behind the wrapper
``rneq_scan_gate``, so that stitching can find it by name.

The chains are stitched by placement in stage ``5_3_stitch`` of each level,
which reads the legal placement ``5_place`` and writes the database, DEF and
netlist that the clock tree stage starts from. The flops were swapped for
their ASAP7 scan twins before placement (SDFH, with a QN output only), each
with its scan input looped back to its output until this stage.

The table gives the main figures for the current build (``WARMUP_STEPS`` at
the RTL default of 5).

==============================  ==========  ===========================================
Item                            Value       Note
==============================  ==========  ===========================================
Chains                          16          one for each ``scan_in`` and ``scan_out`` bit
Chain length                    1,358       longest, in flops; shortest 1,357
Slice scan flops                4,378       4 chains of 1,094 or 1,095
Top scan flops                  4,207       16 heads and 16 tails
Lockup latches in the RTL       32          16 head latches, 4 in each slice
Lockup latches added            4 to 8      where a head changes clock tree, by layout
Shift cycles simulated          1,422       longest chain and 64
==============================  ==========  ===========================================

2 Chains
========

2.1 Slice
---------

The slice chains of R25 are listed below. Wire is the sum of the Manhattan
distances between consecutive scan cells of the chain, with the legs from
the ``scan_in`` pin and to the end latch.

=====  ======  ==========  =========  ================================
Chain  Length  Inversions  Wire (um)  End latch
=====  ======  ==========  =========  ================================
0      1,095   1,095       2,631      ``g_chain[0].u_lockup.u_latch``
1      1,095   1,095       2,080      ``g_chain[1].u_lockup.u_latch``
2      1,094   1,094       2,156      ``g_chain[2].u_lockup.u_latch``
3      1,094   1,094       2,282      ``g_chain[3].u_lockup.u_latch``
=====  ======  ==========  =========  ================================

2.2 Top
-------

Each head holds 130 flops. Each tail is one flop longer where its slice
chain is one flop shorter, so that the 16 chains differ by one flop at most
(1,357 or 1,358 in the present build).
The tail counts include the tail register. The lockups that stitching adds
depend on where placement puts the flops of each clock tree, so their
number changes from one layout to the next. The chain, segment and lockup
tables of the handed-off layout are generated from its stitched netlists
into *Lescar-RNEQ test note*, sections 3 and 4. The stitching stage writes
each chain's segments, wire and first and last flop to
``build/LEVEL/scan_chains.txt``, which the shift simulation reads.

2.3 Polarity
------------

Each flop passes QN to the scan input of the next, so every flop inverts and
no inverter is added. A slice chain of n flops ends on a latch that follows
the last QN, so it inverts n times. At the top the tail register's own
inversion is undone by the logic that drives ``scan_out``, so a chain of N
flops inverts N - 1 times, and each ``scan_out`` shows the complement of
its ``scan_in`` from N cycles before.

3 Stitching order
=================

3.1 Slice
---------

The slice flops are sorted by x and cut into four regions of equal count
(within one flop), one region for each chain, from west to east. Each
region is split again by x. The chain snakes up the western half row by row,
turning at each row, and comes back down the eastern half, so that it both
starts and ends near the south edge, where the scan pins and end latches
stand.

3.2 Top
-------

The top flops other than the tail registers are sorted by x and cut into
16 regions of equal count in that order, region j for chain j. The west
region therefore splits into stripes of its full height (chains 0 to 5, and
the west end of chain 6), and the strip under the slices into blocks. Each
region is split by x into a head and a tail. The head takes all flops of the
region that are not on the core tree, grouped by tree, and then core flops
from the west until it holds 131.

In a block of the strip the head snakes row by row up towards the slice pin
that its lockup drives, and the tail snakes down towards the tail registers
near the south edge. In a stripe of the west region each group of the head,
and the tail, goes up its western half and comes back down its eastern half,
as in the slice, so that every segment starts and ends at the foot of the
stripe, next to the strip and the scan pins. The first head flop of chains
0 to 6 then stands 44 to 112 um from its ``scan_in`` pin, where bands of the
west region taken from north to south had left 121 to 180 um (R22).

The chain table's wire figure is the sum of the Manhattan distances between
consecutive cells of the chain, the legs from each pin or driving cell to
the first flop of a segment and from its last flop to the next cell
included.

Stitching rewires the data input of each head gate from ``scan_in[j]`` to
the last flop of the head. The head lockups and their gates are moved to
just south of the slice pins they drive (within 2.4 um of the pin), because
the latch's path into the slice has half a period of its clock and the
slice leaves 320 ps from its pin to the first chain flop. The farthest flop before a head lockup stands
164 um away, on a full-cycle path that met with 143 ps to spare.

3.3 Synchronizers and cells left out
------------------------------------

The first stage of each two-flop synchronizer shifts straight into its
second stage, so that no chain ends on a first stage and the first stage
feeds nothing but the next stage. The stage finds the second stage as the
only scan flop that the first stage's output reaches at D. The top has 17
such pairs, and the slice has none.

The cells below are not in any chain.

===========================  =====  ====================================================
Cells                        Count  Reason
===========================  =====  ====================================================
TAP (``u_tap``)              48     it controls test mode, and 11 of its flops have an
                                    asynchronous reset
Core reset synchronizer      2      asynchronous reset, bypassed in test mode
AHB slave's core reset copy  2      ``u_ahb.u_core_reset_catch``, asynchronous reset
                                    from the core reset, bypassed in test mode
===========================  =====  ====================================================

4 Lockup latches
================

Each lockup latch is a DLL cell, transparent while its clock is low. It
holds the value of the segment it leaves through the high phase, so a
rising-edge flop on a tree with a later clock still captures the value of
the previous cycle, and the latch adds no shift cycle. Each added latch
stands next to the last flop of the segment it leaves and takes that flop's
clock net. In test mode the core tree, the fabric tree (``hclk``) and the
flops clocked straight from ``tck`` all carry ``tck``, but through different
buffers, so a latch stands at each change between them.

The latches of the RTL are the 16 head lockups ``g_chain[j].u_head_lockup``
of the top, on the core tree, and the 16 end latches ``g_chain[i].u_lockup``
of the slices, on the slice's ``clk``. Stitching adds a latch where a head
leaves the flops of the TAP's ``tck`` branch (``u_bist_status_sync``) or of
the fabric tree for the core tree. The test note lists every latch of the
handed-off layout with the trees that it bridges.

The added latches are named ``scan_lockup_CHAIN_N``. They are latches in the
final netlist, like the lockups of the RTL, and must be listed with them
wherever latches are allowed by name.

5 Shift simulation
==================

5.1 Procedure
-------------

The testbench loads the final netlists of both levels (the top with the
slice netlist linked in), the kit's cell models without timing, with LVT and
SLVT copies made at run time, and the SRAM model. It resets the TAP with
``trst_n``, loads SCAN_MODE (0100) into the instruction register over
``tms`` and ``tdi``, and parks the TAP in Run-Test/Idle. ``clk`` and
``hclk`` stay low. With ``scan_en`` high it then shifts all 16 chains at
once for 1,422 ``tck`` cycles of 10 ns, each chain with a xorshift pattern
of its own seed. Inputs change while ``tck`` is low, and ``scan_out`` is
strobed 1 ns before the rising edge.

A chain passes if, from cycle N on, every strobe equals ``scan_in`` from N
cycles before, inverted when N - 1 is odd, with N and the inversion count
taken from the top chain report. A chain passes only with at least 32
checked bits, and an X never matches. The script prints one line for each
chain and the closing line ``N passed, N failed``, and exits with 1 on a
failed chain and with 2 when it cannot judge (missing input, a report
without 16 chains, a run without a verdict, or 20 minutes without an end).

5.2 Results
-----------

The results on the final netlists of the current build are given below.

======================================================  ===================  ======
Run                                                     Result               Time
======================================================  ===================  ======
All 16 chains                                           16 passed, 0 failed  20 s
Chain 7 cut (head lockup input tied low)                15 passed, 1 failed  22 s
Report edited (chain 3 at 1,357, chain 5 not inverted)  14 passed, 2 failed  23 s
======================================================  ===================  ======

In the cut run chain 7 had 40 of its 64 checked bits wrong, from cycle
1,359 on, and the other 15 chains passed. ``make scan-shift-broken`` repeats
that run and passes only if the check exits with 1 on chain 7 alone. Each
run used 4 threads, and the stitching stage takes under 2 s for each level.

6 Checks after stitching
========================

The stitching stage ends with detailed placement and a placement check. The
slice moved no cell. At the top the head lockups and the added latches were
legalized with a total displacement of 28.9 um and at most 1.5 um for a
single cell, and the placement check passed on both levels.

The slice netlist after stitching was proven equivalent to the RTL with
``scan_en`` held at 0 and the scan outputs taken off both sides, in 13 s.
The same check on a copy with D and SI exchanged on one flop was found not
equivalent (exit 1).

The table compares the timing estimated after placement with the timing
after stitching, with ideal clocks and placement parasitics. Values are in
ps. The small setup losses come from the new wires and the moved latches.
The hold failures were there before stitching and fall to the clock tree
stage. The slice's zero before stitching is the borrowing of its end latches
from ``scan_in``, which now feeds the first chain flop instead.

=============  ================  ================  ===============  ===============
Level, mode    Setup WNS before  Setup WNS after   Hold WNS before  Hold WNS after
=============  ================  ================  ===============  ===============
slice, func    0.0               62.9              -8.6             -8.6
slice, shift   0.0               4,436.3           -8.6             -8.6
top, func      112.3             104.2             -8.9             -11.2
top, shift     114.7             114.7             -27.4            -27.4
=============  ================  ================  ===============  ===============

7 Make targets
==============

The targets below come with the scan stage.

=======================  ==================================================================
Target                   Action
=======================  ==================================================================
``stitch-LEVEL``         stitches one level, the top after the slice
``scan-stitch``          stitches both levels
``scan-shift-check``     shift simulation of all 16 chains on the final netlists
``scan-shift-broken``    the same on a copy with chain 7 cut, which must fail on chain 7
``scan-equivalence``     equivalence of the stitched slice with the RTL, ``scan_en`` at 0
=======================  ==================================================================

8 Not checked
=============

The following were not checked:

- Shift with cell and wire delays. The simulation runs the placement-stage
  netlists with zero-delay models, so hold on shift paths rests on the hold
  repair of the clock tree stage in ``shift``.
- The netlists after the clock tree and routing. They keep the chains, and
  the simulation must be repeated on them before hand-off.
- Capture, and fault coverage. No pattern generator has been run.
- Equivalence of the stitched top.
- The synchronizer rule in the sign-off crossing check. It holds by
  construction in the stage, which stops when a first stage reaches more or
  fewer than one flop.
- Chain lengths at other values of ``WARMUP_STEPS``, and after a new
  placement. The lengths follow the placement and are written anew by each
  run of the stage.
