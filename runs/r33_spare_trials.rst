.. ===========================================================================
.. r33_spare_trials.rst: trial builds with spare cells and revision pairs
.. ===========================================================================

===========================================
R33 Trial builds with spares and revision
===========================================

1 Change
========

Release 1.2 adds the spare groups of both levels and the metal-programmable
revision of the top (*Lescar-RNEQ floorplan*, section 4). The new stage
``5_2_spares`` inserts the groups after global placement. Three trial
builds of both levels from synthesis (8 threads, about 25 minutes each)
preceded the clean run R34, and the rehearsal of a metal-only fix was
written on their routed databases.

2 Findings
==========

The first trial left the clock pin of every spare flop on no net. The
stage tied only inputs of signal use, and the kit's LEF marks the flop's
clock pin as a clock. The router's checker named it in the rehearsal
("22 input(s) on no net"), and the floorplan check failed every group on
it. The stage now ties clock pins too and stops on any open spare input.

In the same trial the revision pairs sat where global placement had put
the used cell, 35 um from one of its two loads, and the legalizer set the
two cells of bit 3 in different rows. Whole-net rerouting of a flipped bit
then reached M5 and M6 in the rehearsal, so the frozen check failed on
those layers even with the guides held to M2 and M3. The stage now puts
each pair at the centre of its loads, and the top's rehearsal moves only
the bit's V1 via, which keeps the fix below M4.

The second trial's slice passed the whole sign-off run but for
``electrical``:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst rebuffer167/A 0.3738 ns (at most 0.32)

The ten pins are the loads of one INVx1 in the ``scan_en`` tree. The flow
counted no slew miss there, because ``scan_en`` is held by case analysis in
every mode and the timer gives a held tree no transition, while sign-off
judges its slew all the same. The held ports' cases are now lifted while
``repair_held_ports`` runs and while the ECO stage counts slew misses. On
the third trial the ECO stage found the same ten pins, resized the
inverter, and sign-off's ``electrical`` passed.

3 Results
=========

The table gives the flow's final slack (setup at SS, hold at FF, worst over
the four modes) and sign-off's where it ran.

=========  ==============  ==============  =======================================
Trial      Slice (ps)      Top (ps)        Sign-off
=========  ==============  ==============  =======================================
1          +28.3 / +11.7   +38.1 / +15.1   not run
2          +30.5 / +12.3   +53.9 / +11.8   slice whole run: electrical and record
                                           failed, 27 checks passed
3          +30.5 / +12.3   +67.8 / +14.4   slice: slack +30.6 / +12.3 ps,
                                           clocks and electrical passed; top:
                                           slack and electrical passed
=========  ==============  ==============  =======================================

The record check failed in trial 2 because the slice's wire length moved
2.6% from the recorded 134,500 um, which the clean run renews. On trial 3
the floorplan check passed at both levels (every row point within 18.5 um
of a spare of each kind), the final-netlist test read IDCODE 0x2A5C0001 and
CONFIG 0x25, and both rehearsals passed the frozen check with their moved
copies failing it.

4 Not checked
=============

The trial layouts had no whole sign-off run of the top. The clean run R34
gives the release figures.
