.. ===========================================================================
.. r46_ahb_core_reset.rst: short core reset mended, top laid out again
.. ===========================================================================

===================================================================
R46 A core reset between two hclk edges mended, top laid out again
===================================================================

1 Fault and mend
================

The AHB slave learned of a core reset only through a two-flop ``hclk``
synchronizer of ``core_rst_n`` without a reset. An ``rst_n`` pulse of a
few hundred picoseconds just after an ``hclk`` edge gives a core reset of
1.2 to 2.6 ns that can fall and rise between two ``hclk`` edges, so
``core_ready`` never fell. A write that the slave held in
``FABRIC_LAUNCH`` waited out ``settle_count``, was launched after the
core's 12 cycles of ``CORE_STALE`` and was carried out as a new request,
with OKAY.

The core reset now clears a pair of ``hclk`` flops at once
(``u_ahb.u_core_reset_catch``, the reset synchronizer with its test
bypass), and the existing synchronizer takes ``core_ready`` from that pair,
so ``core_ready`` changes only on ``hclk`` (890626f). Clearing the
synchronizer itself would let its output fall at any time into the
transfer state, where a mixed next state (idle with ``ahb_hreadyout`` low)
hangs the bus. The release takes two ``hclk`` edges more, so the slave
serves from the sixth ``hclk`` edge after the second ``clk`` edge after
``rst_n`` rises (the interface's reset section). The main bench's run
``tap`` read CONFIG eight ``clk`` cycles after ``rst_n`` rose and got
ERROR; the bench now waits for the slave by the interface's count.

``tests/ahb_core_reset.sh`` holds a LEVEL write of 0x55 and an ID read in
the slave across 100 short pulses a seed, after ``hresetn`` and after a
long core reset, and presents accesses just after a fall:

=======  ==========================================  ===================
Seed     RTL of 189823d                              Mended RTL
=======  ==========================================  ===================
1        FAIL: 79 of 80 held accesses ended OKAY,    PASS, 649 checks
         LEVEL read 0x55 42 times
2        FAIL: 80 of 80 held accesses ended OKAY     PASS, 649 checks
3        FAIL: 75 of 80 held accesses ended OKAY     PASS, 648 checks
4        FAIL: 20 of 80 held accesses ended OKAY     PASS, 651 checks
=======  ==========================================  ===================

The pulses without an ``hclk`` edge in the core reset were 99, 99, 95 and
26 of 100 on the four seeds; each held access across one of them ended
with OKAY on the old RTL.

2 Layout
========

The slice is release 1.2's, by its sums. The top was synthesized and laid
out anew on 8 threads (``make top``, about 8 minutes), revision 5.

The first top (t32) met timing but its sign-off (so40) failed the power
goal::

   FAIL  goals        7 of 8 items passed, 0 s
           fail power_mw: 119.96 (at most 119.9)

Against R44 the top's own power rose by 0.165 mW, 0.144 mW of it in the
clock tree. The tree of ``clk`` had 245 buffers against 218 for the same
4,078 sinks, 127 of them under clock gates against 102. Placement had put a
few registers of gated groups far from the rest: ``u_window.u_hold_gate``
took 30 buffers for its 222 registers against 12 in R44, and 28 leaves
drove one to seven registers each, against 6, all with BUFx12, the only
cell the tree could use.

Two trials were built through the tree stage on t32's placement. With
gate copies allowed (``flow/trials/clone.tcl``) the tree was the same. With
BUFx4, BUFx6f, BUFx8 and BUFx12 to choose from (``flow/trials/sizes.tcl``)
the tree had 282 smaller buffers and the timer's clock power estimate fell
from 2.04 to 1.86 mW at equal setup and hold. The top's settings took the
sized list (a5b7c0a), and the top was laid out again (t33).

=======================================  ========  ========  ========
Figure                                   R44       t32       t33
=======================================  ========  ========  ========
Clock tree buffers (all clocks)          254       282       327
Clock power, sign-off (mW)               1.566     1.710     1.484
Top's own power, sign-off (mW)           7.867     8.027     7.729
Hold cells                               1,839     1,593     1,570
Setup repair buffers                     1,680     1,972     1,574
Placed cells without spares              19,639    19,874    19,541
=======================================  ========  ========  ========

The top's own power is sign-off's total less the slices and memories
(111.933 mW with the slice's own run). In t33 the trim's power sizing
changed no cell: the repair reported that the tree has skew on purpose and
gave back no slack, so the top keeps +89 ps of setup in the flow and its
leakage rose from 0.609 to 0.654 mW. The sizing of t32 and R44 (2,639 and
2,824 cells) did not recur, and this was not pursued further.

3 Sign-off
==========

The first slice run of this record (so39) failed its mutant check, with
no mutant on, because ``rtl/rneq_top.sv`` was changed in the working tree
while it ran (CONFIG read revision 4 for 5). The same check alone on the
unchanged tree passed, and so did the slice's whole run with ``--record``
(so41).

Both levels were then signed off with ``--record`` on ``build/release_1.5``::

   SIGNOFF PASS rneq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rneq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        8 of 8 items passed, 0 s

The top's run left one mutant alive, in the slave's new pair::

   note: survivor 21 (all): rtl/rneq_reset_sync.sv:16: u_ahb.u_core_reset_catch.second_stage is never reset

With it the fabric sees a fall one ``hclk`` edge later, which no run
timed. The resets run now holds two ``rst_n`` pulses of 100 ps that fall
20 ps after an ``hclk`` edge and end before the next: a LEVEL write held
by the slave must end with ERROR and leave LEVEL at 0x20, and an ID read
sampled at the third ``hclk`` edge after the fall must get ERROR after at
most one wait cycle. On the RTL of 189823d the run fails all three checks
(OKAY, LEVEL 0x55, ERROR after 7 wait cycles); on the mended RTL it passes,
and the top's mutant check, run again alone, caught 30 of 30 with coverage
of 97.11% of lines and 94.27% of branches (96.86% and 94.07% before).

The table gives the top's figures of ``runs/signoff.csv`` against release
1.4 (R44). The slice's equal release 1.4's but for the bench's capture
window, which starts 4 ns later because the bench waits for the slave
after ``rst_n``.

==================================  ===========  ===========  =======
Figure                              Release 1.4  R46          Change
==================================  ===========  ===========  =======
Setup, worst (ps)                   +41.6        +89.4        +47.8
Hold, worst (ps)                    +11.3        +11.1        -0.2
Power at the capture window (mW)    119.801      119.662      -0.12%
Cell area (um2)                     3,186.4      3,171.3      -0.47%
Wire length (um)                    315,091      323,360      +2.62%
Excepted endpoints                  4,212        4,228        +16
Timed endpoints                     37,638       37,652       +14
Synthesized cells                   14,397       14,458       +61
==================================  ===========  ===========  =======

Setup rose because the trim gave no slack back in t33. The excepted
endpoints grew with the two flops of the slave's copy of the core reset
and the paths that the existing clock crossing bound now covers through
them. Exceptions (39), die and core area, latency, throughput and the
drop (1.70% on VSS, 1.28% on VDD) are unchanged.

The own checks passed on the final layouts: the floorplan and spare rules
on the placed and final layouts with the spare-group negative case, the
shift through all 16 chains (7 of 1,358 and 9 of 1,357 registers) and its
cut chain, the four-state reset, the TAP-driven BIST and its OR-write
copy, CMD_REFUSED with revision 5 and its negative case, flat timing
(+30.50 ps setup, +11.86 ps hold, in every mode), the test note tables and
their bad inputs, the hand-off and its read-back, the views against release
1.3's at both levels, and the drop with one VSS bump removed (1.71% on VSS).
``release/1.5.sha256`` was written from these layouts.

4 Not done
==========

The new tests model the slave's flops as ideal, so a capture that sees
the fall one edge late is not simulated. ``tests/ahb_core_reset.sh`` runs
in the landing tests' simulator, and sign-off's bench holds only the two
pulses of the resets run. The top's sign-off with ``--record`` ran before
those two pulses were added; its bench, coverage and mutant checks were
run again alone on the new bench (above). The layouts of this run are the
working tree's; the clean run of the committed sources is R47.
