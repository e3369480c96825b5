.. ===========================================================================
.. r42_slice_decision.rst: the slice with chains by leaf and the hold trim
.. ===========================================================================

===================================================
R42 The slice with chains by leaf and the hold trim
===================================================

1 Runs
======

The slice was laid out from the present sources with S1 (chain segments
ordered by clock leaf) and S2 (the hold trim stage) of *Lescar-RNEQ
floorplan*, section 3.7.2, with its spare cells locked after legalization,
every hold repair keeping 35 ps of setup slack, and the ECO stage mending
hold to 11.5 ps (the flow of commit 7ad249a, 8 threads). Its whole sign-off
ran once (``signoff run signoff/rneq_slice.toml -D layout=.``). The top's
trial t3 was then built again through the clock-tree stage and global
routing on the new slice's views and on release 1.2's, with the trial rule
naming the placement and the slice folder (``TRIAL_PLACEMENT``,
``TRIAL_SLICE``).

2 The slice
===========

The table compares the new slice with release 1.2's, both read by sign-off
(release 1.2's in R38). Hold cells are the instances named ``hold*``.

===================================  ==============  ==============
Figure                               Release 1.2     New slice
===================================  ==============  ==============
Verdict                              PASS (R38)      PASS, 29 passed
Setup, worst (ps)                    +30.62          +38.20
Hold, worst (ps)                     +12.34          +11.55
Power at the capture window (mW)     22.164          22.149
Placed cells                         23,474          22,796
Cell area (um2)                      3,749.4         3,704.3
Wire length (um)                     130,981         129,611
Hold cells                           1,183           474
Chain leaf changes / wire (um)       1,421 / 9,163   156 / 7,102
===================================  ==============  ==============

The tree stage inserted 431 hold cells, the route stage 250 and the ECO
stage 3. The trim stage took 210 of 447 candidates out and put none back;
237 hold cells pad paths into the capture memories and stay. Most of the
gain comes from S1: in an earlier build of the same tree stage the cells
that drive a scan input fell from 618 to 27 (finding L-4). The
new slice holds every bound of release 1.4 on its own (setup, hold, power,
exceptions 9 and excepted endpoints 0).

Two earlier builds of the same measures show why the setup and ECO
settings came in. With hold repair free to spend setup slack, a hold cell
on the output of ``u_capture.g_align[5].state_line[4][0]`` fed both a
capture memory and the path to ``g_layer[5].u_output.soft_value[8]``, and
the routed slice ended at +25.4 ps setup against the bound of +30.62 ps.
With the ECO stage mending hold to 0 ps, the slice reached the trim at
+9.5 ps hold, below the bound of 10 ps.

3 The top on each slice's views
===============================

The table gives the top at global routing after its repair, in ``func``.
t3 ran in R40; t3r repeats it with the present flow and equals it in every
figure, so the flow's changes since R40 move nothing on that placement. t3x
keeps t3's placement and takes the new slice's views; t3n and t3n0 take
the placement that synthesis and placement give on the new views, t3n0
with hold repair free to spend setup slack.

==========================  ======  ======  ======  ======  ======
Figure                      t3      t3r     t3x     t3n     t3n0
==========================  ======  ======  ======  ======  ======
Slice views                 1.2     1.2     new     new     new
Placement                   t3      t3      t3      new     new
Hold cells, tree stage      1,355   1,355   1,807   1,793   1,791
Hold cells, route stage     1,337   1,337   2,091   2,422   2,301
Setup before repair (ps)    -35.4   -35.4   -41.5   -81.7   -82.3
Setup after repair (ps)     +50.3   +50.3   +11.1   +15.7   +4.6
Hold after repair (ps)      +11.7   +11.7   -21.8   -6.9    +8.7
Overflow, die (tracks)      1,990   1,990   2,423   3,548   3,181
Overflow, west (tracks)     133     133     195     180     102
==========================  ======  ======  ======  ======  ======

The new views alone (t3x against t3r) add 452 hold cells at the tree stage
and 754 on global routes, most of them on paths into the top's memories
(161 to 459 at the tree stage) and on scan links (108 to 209), which
follow the tree that the builder lays against the views rather than any
slice pin: the slice pins' hold arcs rise by up to 18 ps, but every path
across them keeps over 40 ps (finding L-7). A new placement adds the
``rst_n`` paths of the ``path delay`` group at 18 ps on the tree stage and
a further 1,100 tracks of overflow, because the top's synthesis reads the
slice's views and gives another netlist. With the setup guard of 35 ps the
hold repair on global routes leaves misses of up to 21.8 ps.

4 Decision
==========

The adoption rule of the plan asks the trial on the new views to keep
setup within 5 ps of t3 and to add fewer cells than the four slices give
up (4 x 709 = 2,836). t3x loses 39.2 ps of setup and adds 1,206 hold cells
and 374 setup buffers; t3n loses 34.6 ps and adds 1,523 hold cells. The
new slice is therefore not adopted: release 1.4 keeps the release 1.2
slice by its sums, taken from the rebuild of release 1.3, and the new
slice stays buildable as ``make slice`` for trials. The figure that decided
it is t3x's setup of +11.1 ps against t3's +50.3 ps on the same placement.
Steadying the top's tree and repair against the slice's views was not
attempted in this release.

5 Not done
==========

The shift simulation, the test note and flat timing were not run on the
new slice. The gap between the flow's hold and sign-off's was compared at
the worst endpoint only: the flow read +11.6 ps, sign-off +11.551 ps.
