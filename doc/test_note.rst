.. ===========================================================================
.. test_note.rst: scan, TAP and memory BIST for test engineering
.. ===========================================================================

=======================
Lescar-RNEQ test note
=======================

1 Design
========

Lescar-RNEQ is tested through its own IEEE 1149.1 TAP. The TAP puts the
block in test mode for 16 full-scan chains that shift on ``tck``, and it
starts and reads the March C- BIST over the twelve 256 x 64 capture
memories, four in the top ``rneq_top`` and two in each of the four slices
``u_slice0`` to ``u_slice3``. The test pins are on the south edge of the
block.

The tables of sections 3, 4, 5.2 and 6.2 are generated from the results of
the present build and name the files they were read from. Section 7 tells
how to write them again.

2 TAP
=====

2.1 Instructions
----------------

The instruction register is 4 bits long. Capture-IR loads 0001, and
Test-Logic-Reset and ``trst_n`` select IDCODE. Instructions and data are
shifted in least significant bit first. The table lists the instructions.

===========  ======  =============  ======  ==================================================
Instruction  Opcode  Data register  Length  Function
===========  ======  =============  ======  ==================================================
IDCODE       0001    IDCODE         32      captures 0x5A5C0001
SCAN_MODE    0100    bypass         1       sets test mode from Update-IR on
BIST_RUN     0101    bypass         1       Update-IR starts a BIST run if none is running
BIST_STATUS  0110    BIST status    13      captures done (bit 0) and the fail bits of
                                            memories 0 to 11 (bits 1 to 12)
BYPASS       1111    bypass         1       every unused opcode selects the bypass register too
===========  ======  =============  ======  ==================================================

The bypass register captures 0. The IDCODE value holds the block's
revision as its version in bits 31:28, part number 0xA5C0 in bits 27:12, a
manufacturer field of 0 in bits 11:1 and the mandatory 1 in bit 0. The
present sources give revision 5, that of release 1.5. Release 1.4 dies
read version 4 (0x4A5C0001) and release 1.3 dies version 3 (0x3A5C0001),
and each takes the scan patterns of its own release, which are built from
that release's commit, because the chains of release 1.5 differ. Release
1.2 reads version 2 (0x2A5C0001), and releases 1.0 and 1.1 read version 1
(0x1A5C0001). The revision comes from one pair of tie cells for each bit
and can be altered by a metal-only change, one tie-cell pair a bit, as the
*Lescar-RNEQ interface* describes in section 8.
IDCODE and BIST status share one 32-bit shift register, of which only the
low 13 bits shift under BIST_STATUS.

``tdo`` changes on the falling edge of ``tck``. It is driven low outside
Shift-IR and Shift-DR and while ``trst_n`` is low, and it is never high
impedance.

2.2 Test mode
-------------

Test mode is held in a flop of its own that is set on the falling ``tck``
edge in Update-IR when SCAN_MODE is loaded. Update-IR of any other
instruction, Test-Logic-Reset and ``trst_n`` clear it. While test mode is
set, the following holds:

- The clock muxes ``u_core_clock_mux`` and ``u_fabric_clock_mux`` put
  ``tck`` on the core tree (normally ``clk``) and the fabric tree (normally
  ``hclk``). The slices take their ``clk`` from the core tree, so every scan
  register of the block runs on ``tck``.
- The core reset synchronizer ``u_core_reset_sync`` is bypassed, and the
  core reset follows the ``rst_n`` pin directly. So does the AHB slave's
  copy of it, whose pair ``u_ahb.u_core_reset_catch`` is bypassed too.
- The slice scan outputs reach the tail segments, and ``scan_out`` is
  enabled. Outside test mode ``scan_out`` is 0.

The muxes are AO22 cells, which can glitch when the select changes while
a clock input is high. The select changes while ``tck`` is low, so ``clk``
and ``hclk`` must be held low when SCAN_MODE is loaded and when test mode
is left. ``hresetn`` is a synchronous reset of the AHB slave and is not
bypassed, so it must be held high in test mode. The 48 cells of the TAP,
the two flops of the core reset synchronizer and the two of
``u_ahb.u_core_reset_catch`` are in no chain.

3 Scan chains
=============

3.1 Chains
----------

Chain j enters at ``scan_in[j]`` and runs through a head segment of top
registers, the scan enable gate ``g_chain[j].u_head_gate`` and the head
lockup ``g_chain[j].u_head_lockup``, then through chain j mod 4 of slice
j/4 and that chain's end latch ``g_chain[j mod 4].u_lockup``, and last
through a tail segment of top registers that ends on ``tail_q[j]``.
``scan_out[j]`` is the AND of ``tail_q[j]`` and test mode. The head gate
holds the slice's scan input at 0 while ``scan_en`` is low.

.. include:: test_note/chains.rst

3.2 Segment ends
----------------

.. include:: test_note/segments.rst

3.3 Spare cells
---------------

The spare groups of both levels (*Lescar-RNEQ floorplan*, section 4) lie
outside the chains. Their flops are DFFASRHQNx1 cells, which have no scan
twin, and stitching takes only scan flops, so the chain lengths of the
table above hold with the spares in place. Each spare flop's clock is tied
low and its D input, set and reset are tied, so it is constant in every
mode and adds no fault that the patterns must cover.

A fix that puts a spare flop into the function costs scan in three ways:

* The flop is in no chain, so it can be neither loaded nor read by shift.
  Faults in the logic that only it observes, and in the logic that only it
  controls, are lost unless the fix also routes its output into an
  existing compressor of observation, which this block does not have.
* Its clock pin must join a leaf of the functional tree, which adds a sink
  that the tree was not balanced for. In shift and capture it runs on
  ``tck`` through the clock muxes like every other flop there, so it takes
  functional data on every shift cycle as well, and the patterns must hold
  its state as unknown.
* Putting it into a chain needs a mux in front of D (the group's AO22 and
  an inverter on ``scan_en``), a lockup where its clock branch differs from
  its neighbours', and a chain longer by one bit, still within 10% of the
  others. The tables of this note must then be written again from the fixed
  netlist.

3.4 Changes since release 1.4
-----------------------------

Release 1.5 is a new layout of the top on the slice of release 1.2, so its
patterns are written from its own netlists. Release 1.4's patterns do not
fit, for three reasons:

* The top reads revision 5 (IDCODE 0x5A5C0001, CONFIG 0x55).
* The AHB slave takes the core reset through two more flops,
  ``u_ahb.u_core_reset_catch``, which the core reset clears. They are in no
  chain and are bypassed in test mode, so the fabric's synchronizer pair
  ``u_ahb.u_core_reset_sync`` (chain 0) takes ``rst_n`` there as before.
* The top is placed anew, so stitching and the reorder by clock leaf give
  other runs of registers. CMD_REFUSED (``u_regs.cmd_refused``) is in chain
  2, the fail-flag registers ``bist_fail_tck`` in chains 2 and 3, and the
  slicer's copy of the core reset (``output_rst_n``) in chain 7. The chains
  hold 21,719 registers, 1,357 or 1,358 each, and the slice chains are
  those of release 1.2.

The chain and lockup tables of this note are traced in the final netlists,
after the reorder.

4 Lockup latches
================

Every lockup latch is a DLLx1 cell, transparent while its clock is low. It
opens on the falling edge and holds the value of the segment it leaves
through the high phase, so a register on a later clock still takes the
previous cycle's bit and no shift cycle is added. Stitching puts a latch
wherever the clock tree changes between two registers, clocked like the
register before it, and names it ``scan_lockup_CHAIN_N``. These latches
must be listed with the lockups of the RTL wherever latches are allowed by
name.

.. include:: test_note/lockups.rst

5 Scan shift
============

5.1 Procedure
-------------

The shift is run as follows:

1. Hold ``clk`` and ``hclk`` low, ``rst_n`` and ``hresetn`` high and
   ``scan_en`` low, and pulse ``trst_n`` low.
2. Load SCAN_MODE through the TAP. From Test-Logic-Reset, ``tms`` 0, 1,
   1, 0, 0 reaches Shift-IR, ``tdi`` 0, 0, 1, 0 is shifted with ``tms``
   high on the last bit, and ``tms`` 1, 0 passes Update-IR into
   Run-Test/Idle, where the TAP stays with ``tms`` low.
3. Raise ``scan_en`` and shift all 16 chains together on ``tck`` at up to
   100 MHz. Change ``scan_in`` while ``tck`` is low and strobe ``scan_out``
   before the rising edge.
4. After N cycles, where N is the chain length, ``scan_out`` shows the
   complement of the bit applied N cycles before.
5. To leave test mode, hold ``clk`` and ``hclk`` low, load another
   instruction or pulse ``trst_n``, and reset the core with ``rst_n``
   before functional use.

The TAP keeps running on ``tck`` in Run-Test/Idle during the shift.
Capture cycles (``scan_en`` low with test mode set) use the same clocks and
pins but have not been simulated.

5.2 Simulation
--------------

The shift simulation (``make scan-shift-check``) loads the final
netlists of both levels with the kit's cell models at zero delay and the
write-replace memory model, runs the procedure above and shifts N + 64
cycles with a pseudo-random pattern on each chain. A chain passes when
every bit from cycle N on equals the expected bit, with at least 32 bits
checked, and an X never matches. ``make scan-shift-broken`` runs the same
check on a netlist copy whose chain 7 is cut at its head lockup, and must
fail on chain 7 alone.

.. include:: test_note/shift.rst

6 Memory BIST
=============

6.1 Procedure
-------------

A BIST run applies March C- with solid words to all twelve memories at
once on the core clock, so ``clk`` must run, ``rst_n`` must be high and
test mode must be off. The run is started and read through the TAP as
follows:

1. Load BIST_RUN. The request rises at Update-IR and the core starts on its
   rising edge.
2. Wait in Run-Test/Idle. A run takes about 2,600 ``clk`` cycles, or
   2.6 us at 1 GHz, for 2,560 memory cycles, the start and a drain of 16
   cycles.
3. Load BIST_STATUS and shift out its 13 bits. Bit 0 (done) comes first,
   then the fail bits of memories 0 to 11. A set bit marks a failing
   memory. Done rises there about three ``tck`` cycles after the run ends,
   and a read that shows done shows the fail bits of that run.

The same run can be started with the BIST command over AHB and read in the
BIST register (offset 0x030). A run overwrites the capture memories.

6.2 Results
-----------

The results below come from the TAP-driven run on the final netlists
(``make bist-final``) and from the same run with an OR-write memory model
(``make bist-final-broken``), which must set all twelve fail bits. Both use
the kit's cell models at zero delay. Before the BIST run, each reads IDCODE
through the TAP and CONFIG over AHB, and fails unless they give the
expected revision. On the present sources this is revision 5 of release
1.5 (IDCODE 0x5A5C0001, CONFIG 0x55). The testbench takes ``+revision=N``
to expect another revision, and expects revision 2 without it.
``tests/cases/revision_flip.py`` copies a netlist with bit 0 of the revision
moved from its tie-low to its tie-high cell, which needs a netlist of
release 1.2 (revision 2, rebuilt by ``make release-1.3`` as that release's
base). On that copy, run as below without a revision, the test must exit
with 1, both reads must fail with revision 3 and the BIST checks must
pass.

.. code-block:: text

   make release-1.3
   base=build/release_1.3/tree/build/base/tree/build
   mkdir -p build/revision_flip/rneq_top build/revision_flip/rneq_slice
   python3 tests/cases/revision_flip.py $base/rneq_top/8_final.v build/revision_flip/rneq_top/8_final.v
   cp $base/rneq_slice/8_final.v build/revision_flip/rneq_slice/8_final.v
   BIST_BUILD=build/revision_flip bash tests/bist_final.sh

.. include:: test_note/bist.rst

7 Generated tables
==================

The tables of sections 3 to 6 are written into ``doc/test_note/`` by
``scripts/test_note.py``, with the command below, once the layouts of both
levels are built and the four simulations have run.

.. code-block:: text

   make bist-final bist-final-broken scan-shift-check scan-shift-broken LAYOUT=build/release_1.5
   make test-note LAYOUT=build/release_1.5

The script reads the inputs listed below.

============================================  ====================================================
Input                                         Written by
============================================  ====================================================
``build/LEVEL/scan_chains.txt``               stitching, stage ``5_3_stitch``
``build/LEVEL/scan_order.txt``                the chain reorder of the clock-tree stage, ``6_cts``
``build/LEVEL/cts.log``                       the clock-tree stage, whose reorder line must agree
``build/LEVEL/8_final.v``                     the final stage of the layout flow
``build/bist_final/run.log``                  ``make bist-final``
``build/bist_final_broken/run.log``           ``make bist-final-broken``
``build/scan_shift/run.log``                  ``make scan-shift-check``
``build/scan_shift_broken/run.log``           ``make scan-shift-broken``
============================================  ====================================================

The script traces every chain backwards through the final netlists,
from ``scan_out`` to ``scan_in`` across the slice boundary, and stops with
exit 1 and writes nothing when the trace and the chain table differ in any
length, end register, lockup or polarity, when a lockup is missing from a
final netlist, or when an input is missing or has a line it cannot read.
It also stops on a simulation log that is older than the netlists it names
or whose file list names other netlists. ``make test-note-broken`` feeds it
a chain table with an unreadable line, one with a wrong first register and
a missing one, and a scan order report with a run in no chain, and passes
only if each stops the script with exit 1.

8 Not checked
=============

The following have not been checked:

- Shift with cell and wire delays. The simulation runs the final
  netlists at zero delay, and hold on the shift paths rests on static
  timing in mode ``shift``.
- Capture and fault coverage. No pattern generator has been run.
- The BIST with timing. The run on the final netlists is at zero delay
  with a behavioural memory model.
- TAP chaining with other lanes.
- The revision flip of section 6.2 on a release 1.5 netlist. The reads of
  IDCODE and CONFIG on the routed release 1.5 top pass (``make bist-final``
  and ``make cmd-refused-final``); the flipped copy is made from release
  1.2's netlist.
