.. ===========================================================================
.. checks.rst: simulations of the final netlists
.. ===========================================================================

=====================================
Lescar-RNEQ final netlist simulations
=====================================

1 Netlists under test
=====================

Two checks simulate the routed design as the router writes it, with the
clock trees and repair buffers in place. The top netlist
``build/rneq_top/8_final.v`` holds ``rneq_top`` with the four slice
instances ``u_slice0`` to ``u_slice3`` and the four top memories
``u_sram0`` to ``u_sram3``. The slice netlist ``build/rneq_slice/8_final.v``
holds ``rneq_slice`` with its two memories, so twelve memories are
simulated in all. The layouts of run R46 contain the cells below, spare
cells among the logic cells. The netlists leave out the fill, tap and
decap cells, which carry no logic.

===============  ==============  ===================  ==========
Netlist          Logic cells     Fill, tap, decap     Memories
===============  ==============  ===================  ==========
``rneq_top``     19,835          38,017               4
``rneq_slice``   23,474          31,010               2 each
===============  ==============  ===================  ==========

The cells run from the kit's Verilog models with specify blocks off, so
the simulation has zero delay. The kit provides RVT models only, and the
LVT and SLVT models are renamed copies of them. Every memory runs the
project's write-replace model (``sim/fakeram_256x64.v``). The simulation is
four-state and no register is given a start value, so every flop, latch
and memory word starts at X.

2 Four-state reset
==================

2.1 Stimulus
------------

The reset check applies the three resets of the Lescar-RNEQ interface,
section 6, with the core and fabric clocks running and the test clock
stopped. The resets have no value before time 0, so each one first goes
from X to its level at time 0. The stimulus is listed below.

==================  ============================================================
Signal              Drive
==================  ============================================================
``clk``             1.0 ns period from time 0
``hclk``            2.0 ns period, first edge at 0.3 ns
``tck``             held low throughout
``tms``             high throughout
``tdi``             low throughout
``trst_n``          low from time 0, released at 17.2 ns
``rst_n``           low from time 0, released at 21.3 ns, between ``clk`` edges
``hresetn``         low from time 0, released 0.1 ns after the ``hclk`` edge at
                    21.3 ns
``rx_valid``        low
``ahb_hsel``        low, with ``ahb_hready`` high
``scan_en``         low, with ``scan_in`` zero
==================  ============================================================

Note that ``trst_n`` is released with ``tms`` high and no ``tck`` edge, so
the TAP must stay in Test-Logic-Reset by its asynchronous reset alone.

2.2 Expected outputs
--------------------

The outputs are sampled at every falling ``clk`` edge of two windows. The
first window has 10 samples, from 5 ns to 14 ns, while every reset is
asserted. The second window has 50 samples and starts 10 ``clk`` and
10 ``hclk`` cycles after the later release, at 42 ns. An output passes a
window only if it has the expected value at every sample, which gives
14 checks. The expected values are given in the table.

===================  ============  ======================================================
Output               Expected      Reason
===================  ============  ======================================================
``sym_valid``        0             no word is sent
``sym_data``         0             zero while ``sym_valid`` is low
``ahb_hreadyout``    1             slave idle after ``hresetn``
``ahb_hresp``        0             slave idle after ``hresetn``
``ahb_hrdata``       known         no value is specified after release
``tdo``              0             low outside Shift-IR and Shift-DR
``scan_out``         0             test mode is off after ``trst_n`` (DR-2)
===================  ============  ======================================================

2.3 Result
----------

The check passes on the final netlists of R46, and the runs are listed
below. The run time is the wall time of the script, with the cell models
prepared and the simulation built from scratch.

============================  =====================  ====  ==========
Run                           Verdict                Exit  Wall time
============================  =====================  ====  ==========
all resets applied            14 passed, 0 failed    0     0.5 s
``trst_n`` never asserted     0 passed, 14 failed    1     1.0 s
``rst_n`` never asserted      10 passed, 4 failed    1     0.7 s
``hresetn`` never asserted    8 passed, 6 failed     1     0.5 s
============================  =====================  ====  ==========

The run without ``trst_n`` is the seen-to-fail run of the check. Every
output is X in both windows there, because test mode stays unknown and
the clock multiplexers and reset bypasses that it
selects pass X to every tree and reset. Without ``rst_n`` only
``sym_valid`` and ``sym_data`` fail, and without ``hresetn`` only the three
AHB outputs fail, which shows that each reset reaches the outputs of its
own domain.

3 Memory BIST through the TAP
=============================

3.1 Sequence
------------

The BIST check runs the memory test of the Lescar-RNEQ interface,
section 7.2, started and read through the TAP of section 7.1. All clocks
run: ``clk`` at 1.0 ns, ``hclk`` at 2.0 ns and ``tck`` at 10 ns with
unrelated phases. ``tms`` and ``tdi`` change on the falling ``tck`` edge,
and ``tdo`` is read on the rising edge. The AHB master loops
``ahb_hreadyout`` back to ``ahb_hready`` as a single-slave bus does. The
steps are:

1. ``rst_n`` is released at 20.2 ns, ``hresetn`` just after the next
   rising ``hclk`` edge and ``trst_n`` on the next falling ``tck`` edge.
2. The BIST register (offset 0x030) is read over AHB.
3. BIST_RUN (0101) is shifted into the instruction register and the TAP
   returns to Run-Test/Idle.
4. The BIST register is read over AHB every 50 ``clk`` cycles until busy
   is low and done is high, for at most 6,000 ns.
5. BIST_STATUS (0110) is loaded and its 13 bits are shifted out.

3.2 Checks
----------

The check has eight parts, which are listed below. It passes only if all
eight pass.

==============================  ======================================================
Check                           Pass condition
==============================  ======================================================
AHB BIST before a run           OKAY response, value 0x00000000
IR capture on BIST_RUN          the two low bits shifted out are 01
AHB BIST busy in run            bit 0 high in at least one poll
AHB BIST done                   bit 0 low and bit 1 high within 6,000 ns
AHB BIST fail bits              bits 27:16 zero
TAP BIST_STATUS done            bit 0 high
TAP BIST_STATUS fail bits       bits 12:1 zero
TAP and AHB agree               TAP bits 12:1 equal AHB bits 27:16
==============================  ======================================================

3.3 Result
----------

The check passes on the final netlists with all twelve memories clean.
The run ended 2,642 ns after Update-IR, which agrees with the expected
length of about 2,600 cycles for March C- on 256 words. The poll interval
of about 66 ns (40 polls) sets the resolution of this figure. The runs
are listed below.

=========================  ===========  ================  ====  ==========
Memory model               AHB BIST     TAP BIST_STATUS   Exit  Wall time
=========================  ===========  ================  ====  ==========
write-replace              0x00000002   done 1, fail 000  0     2.3 s
OR-write                   0x0FFF0002   done 1, fail FFF  1     2.3 s
=========================  ===========  ================  ====  ==========

The OR-write model (``tests/cases/fakeram_256x64_orwrite.v``) is the
seen-to-fail run. It ORs every write into the old word, as the kit's own
model does (DR-5). A write can then never clear a bit, and a word that
starts at X stays X, so the read phases fail on every memory. All twelve
fail bits are set and the check ends with 6 passed and 2 failed.

4 CMD_REFUSED and the revision
==============================

The CMD_REFUSED check drives the top's AHB port on the final netlists. In
release 1.3 STATUS bit 12 comes from spare cells of the top, and the check
expects revision 3 there (``+revision=3``); on the present sources it
expects revision 5. After the resets it reads STATUS, writes a COMMAND with two bits set, which the
core refuses, and reads STATUS twice, then writes ABORT, which the core
accepts, and reads STATUS twice more. It repeats the pair with TRAIN
without a valid snapshot, and reads CONFIG over AHB and IDCODE through the
TAP. The table gives what each of its 13 checks expects.

=====================================  ==========================================
Check                                  Expected
=====================================  ==========================================
STATUS after reset                     bit 12 clear
refused COMMAND (two bits)             ERROR, then bit 12 set in two reads
accepted ABORT                         OKAY, then bit 12 clear in two reads
TRAIN without a valid snapshot         ERROR, then bit 12 set, cleared by ABORT
CONFIG                                 0x55 (revision 5, depth 5)
IDCODE                                 0x5A5C0001
=====================================  ==========================================

``make cmd-refused-broken`` runs the same bench on the release 1.2 top,
which lacks the bit, at its own revision 2, and passes only if exactly the
three checks that expect bit 12 set fail.

5 Running the checks
====================

The make targets below run the checks. Each one reads the final netlists
and fails at once if either is missing. The netlists are not listed as
prerequisites, because their rules would run the layout again.

=============================  ==================================================================
Target                         Action
=============================  ==================================================================
``reset-four-state``           four-state reset check, passes on ``14 passed, 0 failed``
``reset-four-state-broken``    reset check with ``RESET_SKIP=trst_n``, passes only if all 14 fail
``bist-final``                 BIST check, passes on ``10 passed, 0 failed``
``bist-final-broken``          BIST check with the OR-write model, passes only if all twelve
                               fail bits are set through the TAP and over AHB
``cmd-refused-final``          CMD_REFUSED check, passes on ``13 passed, 0 failed``
``cmd-refused-broken``         CMD_REFUSED check on the release 1.2 top, passes only if the
                               three checks of bit 12 fail
=============================  ==================================================================

The scripts take the settings below from the environment.

====================  ==================================  ======================================
Variable              Default                             Use
====================  ==================================  ======================================
``RESET_SKIP``        empty                               ``rst_n``, ``hresetn`` or ``trst_n``,
                                                          held high from time 0
``BIST_SRAM_MODEL``   ``sim/fakeram_256x64.v``            memory model of all twelve memories
``RESET_WORK``        ``build/reset_four_state``          work folder of the reset check
``BIST_WORK``         ``build/bist_final``                work folder of the BIST check
``RESET_TIMEOUT``     1200 s                              limit of the reset simulation
``BIST_TIMEOUT``      1200 s                              limit of the BIST simulation
``SIM_THREADS``       4                                   threads of the simulator
====================  ==================================  ======================================

A script exits with 0 on a pass and 1 on a failed check. It exits with 2
when an input is missing or when the simulation ends without its closing
line ``N passed, N failed``, which covers a build error, a crash and a
timeout.

6 Spare cells in the floorplan check
====================================

5.1 Checks
----------

The floorplan check (``scripts/check_floorplan.py``, run by the make
targets ``check-floorplan-slice`` and ``check-floorplan-top``) also holds
each placed level to its spare-cell plan. The kinds, cells and counts of a
group and the reach are read from the kit settings (``spare_cells`` and
``spare_reach``), and the group sites from the level's settings
(``spare_sites``). A change of the plan therefore needs no change of the
check. The slice has 22 groups and the top 21, and each group contains
twelve gates, one tie-high and one tie-low cell. The spare checks are
listed below, and the level fails if any of them fails.

==================  ===================================================================
Check               Pass condition
==================  ===================================================================
Groups              every site holds every cell of its group on the planned master,
                    each cell centre within 8 um of the site, and no other instance
                    is named ``spare_``
Connections         ``SETN`` and ``RESETN`` of the flop are on ``spare_gNN_high``,
                    every other input of the group is on ``spare_gNN_low``, no output
                    is on a net, and both tie nets reach pins of their own group only
Reach               for each kind, no point of the rows lies farther than
                    ``spare_reach`` (20.0 um) from the centre of a cell of that kind
Share               spare gates and ties are at least 1% of the placed cells in
                    number and at most 3% of their area
Revision pairs      both cells of each of the four bits are present, their centres
                    at most 3 um apart, and exactly one of them drives a net (top only)
==================  ===================================================================

The rows are sampled every 0.5 um along their centre lines, and points
inside a placement blockage are left out. Placed cells are the standard
cells other than fillers, decaps, taps and spares. The check also reports
the share of the spare gates alone and the revision that the driving
cells give (for example ``revision 2 (bits 3..0 = 0010)``), with no limit
on either. The scan check leaves flops named ``spare_gNN_dffr_N`` out of
the plain-flop count and reports their number, so a plain flop of any
other name still fails. A missing setting, a DEF without a NETS section or
a ROW that the check cannot read fails the level, because the checks that
need it cannot run. Connections made by later stages are not seen,
because the check reads the placed DEF only.

5.2 Results
-----------

The spare section was run on the placed DEFs below. The two layouts
without spares were placed before the spare stage existed. Their spare
sections must fail, and every other check passes on them. The copy
without group 0 is written by ``tests/cases/remove_spare_group.py``.

==============================  ========  ===========  ===========  ======  ======  ==========
Layout                          Groups    Connections  Worst reach  Count   Area    Verdict
==============================  ========  ===========  ===========  ======  ======  ==========
slice without spares            0 of 22   22 failed    no cells     0.00%   0.00%   54 failed
top without spares              0 of 21   21 failed    no cells     0.00%   0.00%   57 failed
first trial slice               22 of 22  22 failed    18.5 um      1.41%   0.95%   22 failed
first trial top                 21 of 21  21 failed    17.9 um      1.77%   1.15%   21 failed
second trial slice              22 of 22  passed       18.5 um      1.41%   0.95%   passed
second trial top                21 of 21  passed       18.0 um      1.77%   1.15%   passed
second slice without group 0    21 of 22  1 failed     27.5 um      1.35%   0.91%   11 failed
==============================  ========  ===========  ===========  ======  ======  ==========

In the first trial layouts the flop's ``CLK`` was on no net in every
group, which the connection check rejects. In the second trial it is tied
low, and both levels pass every check. Every cell stands within 2.2 um of
its site. On the second trial top the four revision pairs stand at most
0.46 um apart and read revision 2. The make target
``check-floorplan-spares-broken`` removes group 0 from the placed slice
and passes only if the check fails the copy with exit status 1, its
closing verdict line and a failed line for group 00.

7 Limits
========

The checks have the limits below.

- The simulation has zero delay and no back-annotated timing, so setup,
  hold and reset recovery are left to static timing.
- The cell models resolve X by their own tables. A model that is optimistic
  about X (for example a clock gate whose latch is X while the clock is low)
  can hide an unknown that silicon would show.
- The reset check watches the top outputs only. Registers that are not
  reset by design (the AHB crossing registers, the TAP shift registers and
  much of the data path) are not examined, and no word is streamed.
- Each reset is released at a single phase of its clock, and no reset is
  asserted during operation.
- The BIST check starts the run from the TAP only. The AHB COMMAND start,
  the requests that meet a run and BIST during streaming are covered by the
  function bench only.
- The memories run a behavioural model. March C- with solid words finds
  the OR-write fault of the kit's model but says nothing about the macro's
  own timing or its real cell faults.
