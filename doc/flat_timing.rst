.. ===========================================================================
.. flat_timing.rst: flat timing of the top with its four slices
.. ===========================================================================

=============================
Lescar-RNEQ flat timing
=============================

1 Design
========

The top ``rneq_top`` contains four copies of the hardened slice
``rneq_slice`` (``u_slice0`` to ``u_slice3``) beside its own logic and four
``fakeram_256x64`` memories. The top's own timing reads the slices through
their Liberty views. That leaves out the paths inside the slices and counts
whatever pessimism the views carry. Flat timing reads both routed netlists
and both sets of parasitics instead, so that every path from the top's
ports and registers into and through the slices is timed on the real wires
and clock trees.

2 Method
========

``make flat-timing`` runs ``flow/flat_timing.tcl`` through the router once
for each mode (``func``, ``shift``, ``capture`` and ``mbist``) and each
corner (SS and FF). Every session does the following:

1. It reads the kit's LEFs and the corner's LVT, RVT and SLVT libraries
   with ``fakeram_256x64.lib``. The memory has a typical view only, and the
   constraints give it the 10% derate.
2. It reads the slice netlist (``build/rneq_slice/8_final.v``) and the top
   netlist (``build/rneq_top/8_final.v``) and links ``rneq_top`` with its
   hierarchy kept.
3. It reads the top's SPEF, and the slice's SPEF once for each copy with
   ``read_spef -path``. The extraction rules of ASAP7 are the same for both
   corners, so one SPEF for each level serves both.
4. It reads the mode's top constraints (``constraints/rneq_top_MODE.sdc``)
   with ``::clock_tree_built`` set to 1, sets every clock propagated and
   reads the parasitics again, because a load set after them is otherwise
   timed without its wire.
5. It writes the worst setup and hold slack and their totals, and the worst
   paths and clock skew, to ``build/flat/``.

Note that each mode has its own session. The port budgets count from the
mean clock arrival of the tree, which the constraints take from every scene
loaded at the time. With ``shift`` loaded ahead of ``func`` in one session,
the ``tck`` reference of ``func`` moved, and the setup slack of ``tdo`` fell
from 38 ps in a session of its own to -405 ps.

The target fails (non-zero exit) when any setup or hold slack is negative,
when a net with a load has no parasitics or only part of them, or when a
session cannot run or leaves no summary line. Unloaded outputs (spare
carry pins of full adders and one dangling repair buffer in each slice, 70
drivers in all) are not annotated by extraction and are not counted.

3 Results
=========

The table gives the results of ``make flat-timing`` on the routed levels
of the hand-off, in ps. Every loaded net was annotated.

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  ======  =========  =========  ========  ========
func     SS      30.50      0          33.90     0
shift    SS      382.95     0          33.90     0
capture  SS      382.95     0          33.90     0
mbist    SS      30.50      0          33.90     0
func     FF      138.78     0          11.86     0
shift    FF      318.58     0          11.86     0
capture  FF      318.58     0          11.86     0
mbist    FF      138.78     0          11.86     0
=======  ======  =========  =========  ========  ========

The eight sessions ran on the layouts of run R46. The worst setup path in
``func`` and ``mbist`` at SS lies inside each slice, from the Booth-coded
step weights to a partial sum of step 2 (``u_weights.step_booth[151]`` to
``g_step[2].u_step.g_unit[2].partial_sum[5]``, 30.5 ps, against the slice's
own +30.6 ps at sign-off). The worst hold path at FF runs between two
threshold registers of the register file (``u_regs.thresh_high[2]`` to
``u_regs.thresh_mid[4]``, 11.9 ps). ``u_tap.tdo`` to the ``tdo`` pin keeps
95.5 ps in ``func`` at SS. The paths across the slice boundary have more
slack than these, so the views hid no miss at this layout.

4 Failing run
=============

``make flat-timing-broken`` copies the functional constraints with the
``clk`` period cut from 1000 to 800 ps and times ``func`` at SS. The
target must fail by its verdict, and it did:

.. code-block:: text

   mode     corner   setup ps    setup TNS    hold ps     hold TNS  unannotated
   func     SS        -349.93   -338552.75      36.72         0.00            0
   setup fails: func SS
   flat timing FAILED
   cut clock rejected, as it must be

A session given a SPEF that does not exist stops at ``read_spef`` with a
non-zero exit and writes no summary line, which the target counts as a
failure.

5 Not checked
=============

The following are not checked here:

* Recovery, removal, clock gating checks, pulse width, slew, capacitance and
  fanout limits. Only setup and hold slack are judged.
* A typical corner, and separate minimum and maximum parasitics. ASAP7 has
  one set of extraction rules.
* Crosstalk and signal integrity. Coupling is counted as capacitance to
  ground.
* The slice's own constraints. The top's files govern the flat run, so the
  case analysis of the slice's BIST enables in ``mbist`` is not applied, and
  the slice's memory paths are timed with both input sets of the collar.
* Leaf cells without a timing view. The fillers, decaps and taps left in
  the netlists are linked by their LEF masters, and any other cell that
  lacked Liberty would be linked the same way, untimed.
