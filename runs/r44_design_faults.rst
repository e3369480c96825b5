.. ===========================================================================
.. r44_design_faults.rst: three design faults mended, top laid out again
.. ===========================================================================

=========================================================
R44 Three design faults mended and the top laid out again
=========================================================

1 Faults and mends
==================

Three faults were reported against the RTL of commit b22e1ba, each with its
case and cause. Each was mended at its cause, and a test of the project was
written for each that fails on b22e1ba's RTL and passes on the mended one.

==================================  ==========================================  ==========================================
Fault                               Mend                                        Test, before and after
==================================  ==========================================  ==========================================
At ``WARMUP_STEPS`` 2 the slices    The define ``RNEQ_WARMUP_STEPS`` gives the  ``tests/warmup_depth.sh``, five runs at
ran five steps (latency 33, every   default depth of ``rneq_top`` and           D = 2: 5 failed (latency 33 cycles,
decision wrong)                     ``rneq_slice``; an assertion stops a        expected 27), then 5 passed
                                    simulation whose top parameter alone
                                    differs (c302974)
BIST_STATUS could show done with    done crosses alone; the fail flags load     ``tests/bist_status.sh``, six seeds with
the previous run's fail bits        into ``tck`` while the delayed done is      each crossing bit one ``tck`` edge late at
                                    low and hold while it is high (41b9d08)     random: 6 failed, then 6 passed
A word could leave valid with part  one register takes the core reset, and the  ``tests/output_reset.sh``, four seeds with
of its decisions zeroed             65 output registers reset from it at one    each reset sampler one edge late at
                                    edge (41b9d08); the thresholds reset from   random: 4 failed, then 4 passed, also
                                    the same copy (821bda2)                     with thresholds written after reset
==================================  ==========================================  ==========================================

The first mend of the depth fault passed ``WARMUP_STEPS`` to the four slice
instances. Sign-off's slice run then failed its design check (``4
overrides of the design's parameters``) and could not build the bench on
the slice's netlist (``Parameter not found: 'WARMUP_STEPS'``), because a
hardened block is instantiated without an override. The define replaced it.

The output test, run with thresholds of -96, 24 and 80 written after each
reset, failed on all four seeds with the first output mend::

   word 78 left with sym_valid high and 14 of 64 bits wrong at edge 2 after rst_n fell

When the slicer's reset register took the fall one edge late, the word
leaving at the second edge was sliced with thresholds that the register
file had already reset. The threshold registers now take the slicer's copy
of the reset, and the same run passes. The main bench's reset check was
brought to the interface: a word leaving at the first two edges after the
fall is whole or absent, both outputs are zero from the third edge.

2 Layout
========

The slice is release 1.2's by its sums, since the mends leave its netlist
at D = 5 unchanged. The top was laid out three times from synthesis on 8
threads, each in about 7.5 minutes (``make top``).

=====================================  ========  ==============  ===============  =============
Top                                    Clock     Clock power     Top's own power  Setup / hold
                                       buffers   (mW)            (mW)             (ps)
=====================================  ========  ==============  ===============  =============
First mends, with P4 (41b9d08)         371       1.918           31.595           +57.2 / +11.6
Without P4 (da0d6c0)                   267       1.551           31.083           +42.1 / +10.5
Thresholds mended, without P4          250       1.566           n/a              +41.6 / +11.3
=====================================  ========  ==============  ===============  =============

The top's own power is sign-off's figure with the slices at their Liberty
power, which the first run showed while the slice's own run failed. With P4
the tree builder turned the pin latencies of the ``rx_data`` registers into
skew targets for every clock: the tree stage alone, run again without them
(``flow/trials/nop4.tcl``), gave 228 instead of 320 buffers on ``clk`` and
9 instead of 21 on ``hclk``. That put the block about 0.36 mW over release
1.3's power, so P4 was left out of the top's settings. The setup buffers
came to 1,680 (R43's candidate: 2,299), and the trim removed 1,489 of
2,754 hold cells, put 3 back and resized 2,824 cells.

3 Sign-off
==========

Both levels were signed off with ``--record`` on ``build/release_1.4``::

   SIGNOFF PASS rneq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rneq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        8 of 8 items passed, 0 s

The table gives the top's figures of ``runs/signoff.csv`` against release
1.3 (R38). The slice's equal release 1.3's.

==================================  ===========  ===========  =======
Figure                              Release 1.3  R44          Change
==================================  ===========  ===========  =======
Setup, worst (ps)                   +66.2        +41.6        -37.1%
Hold, worst (ps)                    +14.4        +11.3        -21.4%
Power at the capture window (mW)    119.901      119.801      -0.08%
Cell area (um2)                     3,342.7      3,186.4      -4.68%
Wire length (um)                    324,010      315,091      -2.75%
Excepted endpoints                  4,600        4,212        -8.43%
Timed endpoints                     37,716       37,638       -0.21%
Synthesized cells                   14,410       14,397       -0.09%
==================================  ===========  ===========  =======

Setup fell because the trim gives slack beyond 40 ps back as smaller
cells; it stays above release 1.3's worst path of the block (+30.62 ps in
the slice). Hold sits at the trim's margin. Cell area and wire fell with
1,839 hold cells against 3,445 and 19,639 placed cells against 21,289,
spare cells aside. The
excepted endpoints fell with the status synchronizer (26 flops to 2) and
the scan paths that the exceptions cover. Exceptions (39), die and core
area, latency, throughput and the drop (1.70% on VSS, 1.28% on VDD) are
unchanged.

The own checks passed on the final layouts: the floorplan and spare rules
on the placed and final layouts with the spare-group negative case, the
shift through all 16 chains (7 of 1,358 and 9 of 1,357 registers) and its
cut chain, the four-state reset, the TAP-driven BIST and its OR-write
copy, CMD_REFUSED with revision 4 and its negative case, flat timing
(+30.50 ps setup, +11.77 ps hold, in every mode), the test note tables and
their bad inputs, the hand-off and its read-back, the views against release
1.3's at both levels, and the drop with one VSS bump removed (1.72% on
VSS).

4 Not done
==========

The mends' tests model a late sample by one edge only, and the output test
skews no register before the slicer other than the slices' reset register.
The new tests run under the simulator of the landing tests; sign-off's own
bench (Verilator) runs the main bench only. The layouts of this run are the
working tree's; the clean run of the committed sources is R45.
