.. ===========================================================================
.. r14_eco.rst: ECO stage between routing and the final stage
.. ===========================================================================

===============================
R14 ECO stage on routed layouts
===============================

1 Cause and fix
===============

The flow went from routing straight to the final stage. A setup or hold
miss that showed only on extracted wires could then be mended by routing
the level again, and nothing in the flow could take a small change into a
routed layout.

The new stage ``flow/eco.tcl`` sits between them and writes ``7_eco.odb``,
which the final stage now reads. It opens the routed layout in all eight
scenes, extracts it as the final stage does and writes ``eco_before.rpt``
and ``eco_before_checks.rpt`` with the slack of each scene and the count of
setup and hold endpoints and slew, capacitance and fanout pins in
violation. Where nothing is in violation, the routed file is copied on
byte for byte and the stage stops. Otherwise the fillers are taken out,
setup and hold are repaired in an incremental global route, the cells that
the repair left alone are locked while new and resized cells are
legalized, and the wires of every net whose pins changed or moved are
destroyed and routed again. The layout is then refilled, checked for DRC
and antennas, extracted again and reported in ``eco_after.rpt``,
``eco_after_checks.rpt`` and ``eco_changes.rpt``.

Hold is repaired to zero slack in this stage, not to the 10 ps margin of
the clock tree and routing stages. With that margin, the stage put 387
buffers into the slice and resized 95 cells for two endpoints under the
margin, and routed 202 nets again. Hold repair alone, tried on its own,
took 386 buffers. At zero it took 3.

2 Runs
======

Both runs started from the routed slice of b6 (R10), copied into build
folders of their own, and used 4 threads. Make reran only the eco and
final stages, as their stamps were the only ones to change. The pin-order
change that landed while this was done is not in that layout.

Run (a) took the routed slice as it was. Run (b) took a copy of it, made
worse by a scratch script that is not part of the flow. That script set
four cells on the two worst setup paths to their smallest drive
(``_35091_`` and ``_34556_`` from OAI22x1 to OAI22xp33, ``_35151_`` and
``_34624_`` from XNOR2x2 to XNOR2xp5, all RVT) and removed the hold buffers
``hold2808``, ``hold2676`` and ``hold2677``. It then routed the changed nets
again and refilled, with 0 DRC markers, and the result was saved as the
routed layout of the scratch folder.

The table gives the figures of both runs. Setup is at SS (``func_slow``)
and hold at FF (``func_fast``). The before columns come from the stage's
own extraction, and the after columns from the final stage.

==========================  ==========  ==========  ==========  ==========
Figure                      (a) before  (a) after   (b) before  (b) after
==========================  ==========  ==========  ==========  ==========
Setup WNS (ps)              +33.2       +33.2       -30.1       +2.2
Setup TNS (ps)              0           0           -93.5       0
Hold WNS at FF (ps)         +10.6       +10.6       -13.7       +9.0
Hold WNS at SS (ps)         +28.8       +28.8       -6.8        +28.8
Setup endpoints missed      0           0           7           0
Hold endpoints missed       0           0           1           0
Slew, cap, fanout pins      0, 0, 0     0, 0, 0     0, 0, 0     0, 0, 0
DRC markers                 0           0           0           0
Cells changed               n/a         0           n/a         7
Nets routed again           n/a         0           n/a         20
Cell area (um2)             3,737       3,737       3,736       3,737
ECO stage run time          n/a         11.5 s      n/a         37.7 s
Final stage run time        n/a         16.0 s      n/a         17.5 s
==========================  ==========  ==========  ==========  ==========

In run (a), ``7_eco.odb`` was equal to ``7_route.odb`` byte for byte, and
so were the final DEF, netlist and SDC and the final timing summary to
those of the final stage before the change. A second make call did
nothing. The stage's log ended with these lines:

.. code-block:: text

   eco_before: violations setup 0, hold 0, slew 0, capacitance 0, fanout 0
   eco: nothing to repair, 7_eco.odb is an exact copy of 7_route.odb

In run (b), the repair swapped four full adders on the late paths from RVT
to LVT and added three hold buffers, two of them on the path from the port
``win_data[72]`` to ``g_sample[12].line[0][0]``. The log gave these lines:

.. code-block:: text

   eco_before: violations setup 7, hold 1, slew 0, capacitance 0, fanout 0
   eco: 3 cells added, 0 removed, 4 resized, 0 moved, 20 nets to route again
   eco: 0 DRC markers by the router's checker
   eco_after: violations setup 0, hold 0, slew 0, capacitance 0, fanout 0

The router's own wiring check, run by hand, found no fault in the routed,
the ECO and the final layouts of run (b).

3 Not checked
=============

- The sign-off command was not run on either layout. The figures above are
  the flow's own.
- The repair kept the four cells of run (b) at drives that the flow's
  dont-use list bars. It mended setup by threshold swaps elsewhere.
- Hold at FF ended at +9.0 ps in run (b), which is under the 10 ps margin
  of the earlier stages. Flat timing across the top was not run on it.
- At the top, only the clean case was tried, on the routed top of t8 in a
  scratch folder. The stage copied the layout unchanged (setup +35.3 ps,
  hold +15.3 ps). The repair path, with the power-only layers over the
  slices, has not run at the top.
- The stage stops with an error if the router's checker writes no report.
  That branch was not exercised.
- Equivalence of the run (b) netlist was not checked.
