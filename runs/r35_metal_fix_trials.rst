.. ===========================================================================
.. r35_metal_fix_trials.rst: routing trials of the CMD_REFUSED fix
.. ===========================================================================

=================================================
R35 Routing trials of the CMD_REFUSED metal fix
=================================================

1 Change
========

Release 1.3 adds STATUS bit 12 (CMD_REFUSED) to the release 1.2 layout of
the top with spare cells alone. The base was built twice on 8 threads,
once from the present tree before the RTL change and once from commit
2f0ce74 unpacked from the history, and both gave the same sums for the
final DEF and the dateless GDS of both levels (``release/1.2.sha256``).
Seven routing trials of the fix on that base, each a few seconds of
routing, decided the procedure of ``flow/metal_fix.tcl``. The tables
compare the fixed DEF with the base, net by net.

2 Findings
==========

A first edit tapped the decode nets of the register file as synthesis left
them (word equal to STATUS, address bits 3 and 2, bits 11 to 6 zero) and a
leaf of the core clock tree next to the response registers. With the old
wires of tapped nets kept and guides on M2 to M4, the router still took
new branches up to M6, because it follows its own layer choice where the
guides leave room. A per-net hold to M2 to M4 kept new wires low but
rerouted every held net whose old wire reached above M4, from M1 to M7
(the decode nets, the clock leaf 26). The released netlist was then
searched by random simulation for nets with the wanted functions and wire
on M4 and below (``flow/fixes/tap_nets.py``): only the address register
outputs, one partial decode (bits 5 and 4 zero, and address 3 with not 2),
the write flag, the inverted core reset beside the register file and clock
leaf 31 qualified. The fix builds the word decode from those, 22 gates in
groups 00, 01 and 14 and the flop of group 14, on leaf 31.

With that edit, neighbours still moved. The router moved three nets that
the fix did not touch, one of them into a new M5 jog:

.. code-block:: text

   removed M4 ( 21717 40092 ) ( 24201 * )   M3 ( 21717 40092 ) VIA34  ...
   added   M5 ( 21660 40092 ) ( * 40188 )   M4 ( 21660 40092 ) VIA45  ...

Holding all other nets as special nets while the router works stopped
that: only the touched nets changed, the router's checker found no marker,
and the frozen check of sign-off passed on M5 to M9. Two tapped nets still
lose a short stub where the router enters an old pin at a new point
(0.29 um and 0.68 um), which the fix report lists as notes.

3 Results
=========

The table gives each trial, the nets it touched and what changed above M4
against the base.

=====  =========================================================  =======  ===========================
Trial  Procedure                                                  Touched  Above M4
=====  =========================================================  =======  ===========================
1      decode nets tapped, wires kept, guides on M2 to M4         27       branches on M5 and M6
2      as 1, tapped nets first, without timing                    27       branches on M5 to M7
3      as 2, touched nets held to M2 to M4                        27       4 high nets rerouted whole
4      low-layer taps only, touched nets held                     45       a neighbour on M5
5      as 4, every net below M4 held to M2 to M4                  45       3 neighbours on M5
6      as 4, every other net held as a special net                45       none
7      as 6, tapped nets first                                    45       none
=====  =========================================================  =======  ===========================

Trial 7 is the procedure of the release. Its report on the release build
(``build/release/rneq_top/fix/fix_report.txt``):

.. code-block:: text

   mask layers changed  V1 M2 V2 M3 V3 M4
   nets changed         48 (23 new, 19 with a branch, 6 routed anew)
   wire added           552.26 um
   wire removed         14.85 um
   spares used          23 of 252

4 Not checked
=============

The trials ran the router's checker and compared DEFs. Sign-off's frozen,
equivalence and RTL checks ran on trial 7 alone, in the release build.
