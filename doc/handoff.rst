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

The table gives the timing of step 1 on the hand-off of run R46, in ps.

======  ==========  ===========  =========  ==========
Corner  Setup       Layout       Hold       Layout
======  ==========  ===========  =========  ==========
SS      89.44       89.4         33.90      33.9
FF      138.78      138.8        11.86      11.9
======  ==========  ===========  =========  ==========

Every loaded net was annotated. The black box compiled and ran with the
top's RTL, and the LEF pins matched the DEF at both levels (288 pins and
1,960 shapes in the slice, 396 pins and 957 shapes in the top). The port
check found all 286 port bits of the slice and 394 of the top in each LEF
and Liberty file.

6 Checks seen to fail
=====================

``make readback-broken`` gives each check a bad input made from the
hand-off, and passes only if the check fails by its own verdict. The table
lists the inputs. Every check rejected its input on the hand-off of R46.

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

A fix starts from the released layout, rebuilt from its commit. In
release 1.3's commit (91c877c), ``make base`` reads the release 1.2 commit
(2f0ce74) from the branch's history, builds both levels from it, and fails
unless the layouts match the sums in ``release/1.2.sha256``. A GDS is
summed with its dates zeroed. ``make release`` then fixes the top in the
steps below, the routing and checks in the router (``flow/metal_fix.tcl``),
and writes the fixed top under ``build/release``, beside the released
slice. Since the present sources carry a later revision, those targets
run in the tree that ``make release-1.3`` unpacks from that commit, and
the scripts of the steps stay in the present tree for the next fix.

1. The functions of the tapped gate nets are checked against the released
   netlist by random simulation (``flow/fixes/tap_nets.py`` with the list
   ``flow/fixes/rneq_top_cmd_refused.nets``). A net that does not carry the
   expected function stops the fix.
2. The edit script (``flow/fixes/rneq_top_cmd_refused.tcl``) reconnects the
   spare pins in the routed database.
3. A net that lost a pin is routed anew, because its old wire would still
   reach that pin. A net that only gained pins keeps its wire and gets a
   branch. Every touched net is held to the fix layers M2 to M4, and the
   script refuses a tapped net that has wire above M4.
4. All other nets are held as special nets while the detailed router
   works. Without this hold the router moves neighbours to make way, and it
   lifted one of them onto M5.
5. A revision bit is flipped in the DEF, where ``flow/revision_flip.py``
   moves the bit's V1 via from one cell of its pair to the other.
6. The router's DRC and wiring checks run on the result. The step fails on
   a marker or a fault.
7. ``flow/fix_report.py`` compares the fixed DEF with the base and reports
   the changed nets, the wire per layer, the vias per cut layer, the mask
   layers changed and the spares used and left in each group.

The checked database stands as the ECO stage of the top, and the final
stage, the GDS, the netlist and the views follow as for any layout. The
sign-off frozen check (``signoff/rneq_top_fix.toml``) must pass the fixed
top against the released DEF, keeping the base layers, the pins, the
outline and the layers above M4, which hold the grid's straps. A copy in
which one spare buffer also moved by its width must fail it on
``base_layers``. ``make metal-fix`` runs both, together with the slice's
rehearsal of section 7.3, and that commit's ``make signoff`` runs the
whole, which ``make release-1.3-signoff`` starts (run R38).

7.3 Rehearsal
-------------

The table gives the rehearsal of release 1.2 (run R34).

======  ===============================================  ============  =========  ==========
Level   Change                                           Nets routed   Frozen     Moved cell
======  ===============================================  ============  =========  ==========
slice   spare inverter pair into chain 0's scan input    4             PASS       FAIL
top     revision bit 0 from tie-low to tie-high          1             PASS       FAIL
======  ===============================================  ============  =========  ==========

7.4 Release 1.3
---------------

Release 1.3 adds STATUS bit 12, CMD_REFUSED (*Lescar-RNEQ interface*,
section 3), and raises the revision to 3 by a metal-only fix of the release
1.2 layout of the top. The slice is unchanged, and its GDS is that of
release 1.2.

The new register and its logic take 23 spare cells from groups 00, 01 and
14. The register is the spare flop ``spare_g14_dffr_0`` (DFFASRHQNx1). Its
asynchronous set and reset stay tied inactive, and it is reset through the
logic on its D input. Its clock pin joins the core clock tree leaf
``clknet_leaf_31__05136_``, which clocks 16 register-file flops and had 38
sinks, 39 after the fix. Revision bit 0 moved from its tie-low to its
tie-high cell by moving one V1 via. The flop is in no scan chain
(*Lescar-RNEQ test note*, section 3.4).

The fix taps the following nets of the released top:

* the outputs of the address registers, from which the word decode of
  COMMAND and STATUS is rebuilt (*Lescar-RNEQ floorplan*, section 4.5)
* ``reg_done``, ``reg_write``, ``reg_request`` and ``reg_error``
* the D logic of the read-data register, which sets bit 12 of a STATUS
  read
* the core reset
* the clock leaf ``clknet_leaf_31__05136_``

The table gives the nets that changed in the fix of run R36
(``flow/fix_report.py`` against the rebuilt release 1.2 layout).

=========================  ====  ================================================================
Change                     Nets  Wire
=========================  ====  ================================================================
new net                    23    routed on M2 to M4
existing net with branch   19    old wire kept, except at two nets where the router re-entered
                                 one pin at a new point and redrew 0.29 um and 0.68 um of it
net that lost pins         6     three spare tie nets and the old D net of the read-data
                                 register routed anew, and the two nets of revision bit 0,
                                 whose V1 via moved
total                      48    552 um of wire added and 15 um removed
=========================  ====  ================================================================

The fix changed the masks of V1, M2, V2, M3, V3 and M4. Nothing changed
at M5 and above or in the base layers.

The spares used in each group are listed below, with the group's
approximate place. Each group holds 12 cells besides its two tie cells.

=====  ==========  ==========  ====  ====
Group  x (um)      y (um)      Used  Left
=====  ==========  ==========  ====  ====
00     12          11          5     7
01     36          11          9     3
14     23          42          9     3
=====  ==========  ==========  ====  ====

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
