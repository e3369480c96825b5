.. ===========================================================================
.. r10_top_third_build.rst: top rebuilt for its equivalence, slew and drop
.. ===========================================================================

=============================================
R10 Top rebuilt for equivalence, slew and drop
=============================================

R06 left four of the top's checks open. Three changes went into one
rebuild of both levels (t8), each aimed at one cause.

- Head lockups: each latch now takes ``scan_en`` AND its chain through
  ``rneq_scan_gate``, and stitching rewires the gate's data input instead
  of the latch's. In functional mode the slices' scan inputs read 0 in the
  RTL and in the layout alike.
- Memory clocks: the clock tree stage hung the clock pins of ``u_sram1``
  and ``u_sram2`` (25 fF each) on one register leaf of 38 flops between
  them, whose BUFx12 then gave 66 ps of slew at TT. Each memory now gets a
  buffer of its own on the leaf buffer's input net. The slice's two
  memories take the same step, so the slice was rebuilt too.
- Upper mesh: four 1.8 um M9 straps under each bump column and M8 straps
  every 3.125 um, after R09.

The sign-off checks that had failed were run alone on the new layouts (the
equivalence and RTL checks on the build before the last grid change, whose
netlist differs only in repair buffers, and the rest on t8). Every one of
them passed, and only the pending rows were left to remove.

======================  ==============================  ==============================
Check                   R06                             R10
======================  ==============================  ==============================
equiv                   16 registers differ             passed
rtl                     16 registers differ             passed
clocks: slew at TT      66.0 ps, 36 pins over 60 ps     30.7 ps
ir: VDD                 2.47% (15.5 mV) at u_sram3      1.24% (7.8 mV) at u_sram3
ir: VSS                 3.06% (19.3 mV) at u_sram0      1.57% (9.9 mV) at u_sram0
slack: setup, hold      +62.7 ps, +14.6 ps              +63.1 ps, +14.8 ps
======================  ==============================  ==============================

The mean drop over all cells fell from 6.9 to 2.2 mV on VSS. The slice's
own flow reports setup +33.2 ps and hold +10.6 ps after the rebuild, and
flat timing across both levels reads +17.8 ps of setup (shift, SS) and
+10.6 ps of hold (FF). The scan shift through all 16 chains, the
four-state reset simulation and the TAP-driven BIST run passed on the new
netlists. Four lockup latches were added by stitching, against nine
before, because the heads now take different flops.
