.. ===========================================================================
.. handoff.rst: hand-off views of both levels and their read-back
.. ===========================================================================

=========================
Lescar-RNEQ hand-off set
=========================

1 Design
========

Lescar-RNEQ reaches the chip as two hardened levels: the slice
``rneq_slice`` and the top ``rneq_top``, which holds four slices. Each
level is delivered with the views that an integrator needs to place, route,
time and simulate it without the project's flow, its sign-off helpers or
its constraints sources. ``make handoff`` writes them to ``build/handoff``
from the layout's results in ``build/LEVEL``, and ``make readback`` reads
them back as an integrator would.

2 Views
=======

The table lists the files of each level in ``build/handoff/LEVEL``.

==========================  ====================================================  =======================================
File                        Content                                               Made from
==========================  ====================================================  =======================================
``LEVEL.gds``               merged layout                                         ``6_final.gds``
``LEVEL.lef``               abstract, pins and obstructions                       ``flow/views.tcl``
``LEVEL_ss.lib``            timing model, slow corner                             ``flow/views.tcl``
``LEVEL_tt.lib``            timing model, typical corner                          ``flow/views.tcl``
``LEVEL_ff.lib``            timing model, fast corner                             ``flow/views.tcl``
``LEVEL.v``                 routed netlist, without fillers and taps              ``8_final.v``
``LEVEL.spef``              extracted parasitics                                  ``8_final.spef``
``LEVEL_MODE_ss.sdc``       constraints of ``func``, ``shift``, ``capture`` and   ``flow/handoff_sdc.tcl``
                            ``mbist`` at the slow corner, port budgets resolved
``LEVEL_MODE_ff.sdc``       the same at the fast corner                           ``flow/handoff_sdc.tcl``
``LEVEL_blackbox.v``        module with ports only, marked ``(* blackbox *)``     ``scripts/blackbox_verilog.py``
``LEVEL_pins.txt``          placed pins by edge, layer and offset                 ``scripts/pin_table.py``
``LEVEL.pins``              pin-order file of the pin stage                       ``flow/LEVEL.pins``
==========================  ====================================================  =======================================

The folder also holds the integration notes and the test note, and
``SHA256SUMS`` with the sum of every other file.

The offsets of the pin table run from the south-west corner of the die to
the centre of the pin, along x on the bottom and top edges and along y on
the left and right edges. Supply pins are listed by layer only, because
they cover the grid.

3 Constraints
=============

The project's constraints source the sign-off helpers and take each port
budget from the mean clock arrival of the built tree (``at_mean_arrival``).
An integrator has neither, so each mode is read into the routed level in a
session of its own for each corner, with the corner's views and the
extracted parasitics loaded and ``::clock_tree_built`` set to 1, and
written back with ``write_sdc``. Every port delay then names a fixed
reference pin, which can differ between the corners because the mean
arrival does. The hand-off stops if a written file holds no clock, or still
holds ``source``, ``at_mean_arrival`` or ``mean_clock_arrival``.

Note that the reference pin depends on what is loaded when the file is
read. The final timing of the flow reads each scene's constraints after its
parasitics, and so does the hand-off, so that an integrator's timing
repeats the flow's figures.

4 Building
==========

The layout must be complete at both levels (``make top``). The following
targets then run in order:

========================  ==============================================================
Target                    Action
========================  ==============================================================
``make handoff``          writes ``build/handoff`` afresh and checks every port bit in
                          the LEF and the three Liberty files
``make readback``         reads the hand-off back (section 5)
``make readback-broken``  shows each check rejecting a bad input (section 6)
========================  ==============================================================

The layout's files are not prerequisites of these targets, so a changed
stage stamp never starts the router. A missing file stops the hand-off with
its name. The work files and logs go to ``build/readback``.

The make variables below change the hand-off.

=======================  ========================  =========================================
Variable                 Default                   Effect
=======================  ========================  =========================================
``HANDOFF_FINAL``        1                         0 reports a missing test note or
                                                   pin-order file instead of failing
``LEVEL_PIN_ORDER``      ``flow/LEVEL.pins``       pin-order file copied for the level
``READBACK_TOLERANCE``   1.0                       largest difference from the layout's
                                                   slack, in ps
=======================  ========================  =========================================

5 Read-back
===========

``make readback`` first checks ``SHA256SUMS``. It then runs three steps on
the hand-off files, each of which fails the target:

1. The top is timed through the router on ``rneq_top.v``, ``rneq_top.spef``
   and ``rneq_top_func_ss.sdc`` or ``rneq_top_func_ff.sdc``, with the slice as a macro through
   ``rneq_slice.lef`` and its SS or FF Liberty. The worst setup and hold
   slack at each corner must be met and lie within the tolerance of the
   layout's final timing (``func_slow`` and ``func_fast``), and every loaded
   net must have parasitics.
2. ``rneq_slice_blackbox.v`` is compiled by the simulator with the top's
   RTL, without ``rneq_slice.sv`` and the modules only the slice uses, and
   with the kit's cell models and the memory model. A port that the RTL
   connects and the black box lacks fails the compile.
3. The pins of each LEF are compared with the pins of the final DEF by
   name, direction, layer and rectangle.

The table gives the timing of step 1 on the hand-off of the clean sign-off
run R25, in ps.

======  ==========  ===========  =========  ==========
Corner  Setup       Layout       Hold       Layout
======  ==========  ===========  =========  ==========
SS      46.49       46.5         46.86      46.9
FF      136.93      136.9        14.13      14.1
======  ==========  ===========  =========  ==========

Every loaded net was annotated. The black box compiled and ran with the
top's RTL, and the LEF pins matched the DEF at both levels (288 pins and
1,960 shapes in the slice, 396 pins and 957 shapes in the top). The port
check found all 286 port bits of the slice and 394 of the top in each LEF
and Liberty file. In R25 the hand-off took 25 s and the read-back, with its
failing inputs, 12 s.

6 Checks seen to fail
=====================

``make readback-broken`` gives each check a bad input made from the
hand-off, and passes only if the check fails by its own verdict. The table
lists the inputs. Every check rejected its input on the hand-off of R25.

======================  ================================================  ====================================
Check                   Bad input                                         Verdict
======================  ================================================  ====================================
Pin table               slice DEF cut 40 lines into its pins              file ends inside a statement
Black box               slice netlist without ``bist_addr``'s direction   ports without a direction
Port check              FF Liberty with ``test_mode`` renamed             missing ``test_mode``
Resolved constraints    the top's ``func`` constraints as written         port budgets not resolved
Sums                    integration notes with a line added               sum does not match
Read-back timing        ``clk`` period cut from 1000 to 800 ps            setup -651.39 ps at SS, -162.48 at FF
Read-back compile       black box without ``bist_fail``                   no port ``bist_fail``
Read-back pins          ``bist_addr[0]`` moved 0.432 um east in the LEF   shape not in the DEF
Final hand-off          a test note that does not exist                   missing test note
======================  ================================================  ====================================

7 Metal-only fixes
==================

7.1 Base layers
---------------

A fix after tape-out must leave the base layers of the kit unchanged: the
front end, the cells and their places, fill included. ASAP7 cells draw
their pins and their own wiring in M1, so M1 belongs to the base except for
the M1 pads of V1 vias, which every connection to a pin needs. A fix may
therefore change V1 and the layers above it. The spare groups and the
revision pairs of *Lescar-RNEQ floorplan*, section 4, stand ready for it.

7.2 Procedure
-------------

``make metal-fix`` runs the procedure on a copy of each routed level and
is the template of a real fix. Its steps are:

1. Edit the netlist of the routed database in the layout tool: disconnect
   the pins that the fix moves and connect them to the spare cells' pins
   (``flow/fixes/rneq_slice_inverter_pair.tcl``). A revision bit is flipped
   instead in the DEF, where ``flow/revision_flip.py`` moves the bit's V1
   via from one cell of its pair to the other.
2. Route only the touched nets (``flow/metal_fix.tcl``). Their old wires are
   removed, global routing gives them guides on M2 to M4, and the detailed
   router keeps the level's own layer range, because a narrower range makes
   it rework every net that reaches above.
3. Check the copy with the router's DRC and wiring checks. The step fails
   on a marker or a fault.
4. Run the sign-off frozen check (``signoff/LEVEL_fix.toml``) against the
   released DEF, keeping the base layers, the pins, the outline and the
   layers above M4, which hold the grid's straps. It must pass.
5. A second copy moves one spare buffer by its width as well, and the
   frozen check must fail it on ``base_layers``.

A real fix then writes the GDS, the views and the netlist again from the
fixed database, and runs the whole sign-off on it.

7.3 Rehearsal
-------------

The table gives the rehearsal of release 1.2 (run R34).

======  ===============================================  ============  =========  ==========
Level   Change                                           Nets routed   Frozen     Moved cell
======  ===============================================  ============  =========  ==========
slice   spare inverter pair into chain 0's scan input    4             PASS       FAIL
top     revision bit 0 from tie-low to tie-high          1             PASS       FAIL
======  ===============================================  ============  =========  ==========

8 Not checked
=============

The following are not checked by the read-back:

* The ``shift``, ``capture`` and ``mbist`` constraints, and the slice's own
  constraints, are written and checked for resolved budgets but not timed.
* The TT Liberty is checked for its ports only.
* The compile checks port names. Widths and directions are checked by the
  port check against the LEF and the Liberty files.
* The top's black box is not compiled, since the chip's RTL is not part of
  the project. Its ports are checked against its LEF and Liberty files.
* The GDS is copied and summed only. Its checks belong to sign-off.
* The pin-order file is copied but not compared with the pin table here.
  The floorplan check holds the placed pins to it.
* The read-back needs the routed layouts, so it does not run in the landing
  tests.
