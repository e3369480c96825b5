.. ===========================================================================
.. r06_top_signoff.rst: first whole sign-off run of the top
.. ===========================================================================

===================================
R06 First whole sign-off of the top
===================================

1 Run
=====

``signoff run signoff/rneq_top.toml --record`` ran on the routed top of flow
run t7, with the slice's routed views, in 38 minutes at 8 cores. It passed
24 checks and failed five. The table gives the main figures.

==================================  =====================================
Figure                              Value
==================================  =====================================
setup slack, worst mode and corner  +62.7 ps (func and mbist, SS)
setup slack in shift and capture    +73.0 ps (SS)
hold slack, worst mode and corner   +14.6 ps (FF)
clock skew, clock slew at TT        67.9 ps, 66.0 ps
power at the workload               92.7 mW, of which 88.6 mW in macros
                                    and slices
static IR drop                      3.06% (VSS), 2.47% (VDD), limit 2.0%
DRC and router violations           0 and 0
latency at the planned depth        32 cycles (36 worst, less 2 x 2)
line and branch coverage            96.8% and 93.9%
mutants caught                      30 of 30, and 18 of 20 in control logic
==================================  =====================================

2 Failures
==========

The lines below are from the run's report.

.. code-block:: text

   FAIL  equiv   fail registers: 16 of 4282 registers' next states differ from the
                 synthesised netlist: g_chain[0].u_head_lockup.u_latch, ...
   FAIL  rtl     fail registers: 16 of 4266 registers' next states differ from the RTL: ...
   FAIL  ir      fail drop/VDD: 2.4667 % (at most 2), 15.5 mV at u_sram3.u_ram (36.584, 44.928)
                 fail drop/VSS: 3.0648 % (at most 2), 19.3 mV at u_sram0.u_ram (8.36, 44.544)
   FAIL  clocks  fail slew/func/TT: 66.04 ps (at most 60), u_window.win_data[211]$_DFF_P_/CLK;
                 36 of 4286 pins over
   FAIL  levels  fail rneq_slice: build/signoff/rneq_slice/report.json says FAIL

* ``equiv`` and ``rtl``: scan stitching moves the input of each head lockup
  latch from ``scan_in`` to the last register of its head segment. The
  latch feeds a slice's ``scan_in``, which both checks compare as a macro
  input, so the 16 latches differ in the functional mode. The slice's own
  end latches feed only ``scan_out`` and pass. A fix is to gate the latch
  input with ``scan_en`` in the RTL and let stitching rewire the gate's
  other input.
* ``ir``: both worst points lie on the top memories in the west region,
  which take their supply through the thin M5 and M6 straps there. The
  memories need straps of their own up to M7.
* ``clocks``: 36 register clock pins in the strip reach 66 ps of slew at
  the typical corner. A 35 ps slew target on every tree fixed it in the
  flow but cost 22 ps of shift setup, so the next attempt tightens the core
  tree only.
* ``levels``: the slice had not yet passed a whole run on this GDS.

Each item stands in the pending list with its figure.
