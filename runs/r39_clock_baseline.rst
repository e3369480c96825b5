.. ===========================================================================
.. r39_clock_baseline.rst: clock and hold baseline of release 1.3
.. ===========================================================================

==============================================
R39 Clock and hold baseline of release 1.3
==============================================

1 Run
=====

``make baseline`` on the layouts that ``make release-1.3`` rebuilt in R38
from commit 91c877c (equal to ``release/1.3.sha256``): the final top and
slice with their extracted SPEF, and the stage databases of the release
1.2 base, whose top differs from release 1.3's only by the metal fix. Each
session reads one corner and one mode, as sign-off does, with the 5%
derates and ``::clock_tree_built`` set. The same targets on R36's copy of
the layouts gave the same records. The full run took about a minute on 4
threads.

As a check of the sessions, the worst hold slack of each mode equals the
flow's final report: top 14.4 ps in func, shift and capture and 15.0 ps in
mbist, slice 12.3 ps in every mode.

2 Clock arrival
===============

The table gives the mean late arrival and the spread of each group in the
functional mode, on the final layout and at the clock-tree stage of the
base, which used the stage's own estimate.

===============================  ======  =============  =============  =============  =============
Group                            Pins    Final SS       Final FF       CTS stage SS   CTS stage FF
===============================  ======  =============  =============  =============  =============
Slice clock pins                 4       234.8 / 21.2   149.5 / 19.5   253.6 / 27.0   166.8 / 23.8
Ungated registers                2,042   439.0 / 40.8   268.6 / 27.7   456.9 / 35.7   287.4 / 27.6
Registers behind the 31 gates    2,031   445.6 / 38.0   267.3 / 24.9   465.6 / 31.2   286.7 / 23.9
``rx_data`` input registers      192     459.2 / 6.6    282.8 / 6.3    476.6 / 7.7    301.7 / 7.9
``sym_*`` output registers       65      429.4 / 15.0   263.4 / 11.5   451.1 / 13.0   284.9 / 12.7
Top memories                     4       458.4 / 3.4    280.1 / 3.6    474.5 / 4.0    297.9 / 4.1
Slice registers, pin + internal  17,528  432.8 / 47.8   267.7 / 31.2   451.6 / 53.6   285.0 / 35.5
TAP branch (``tck``)             76      151.5 / 16.8   86.7 / 14.9    154.1 / 20.1   92.1 / 17.9
Fabric registers (``hclk``)      142     111.2 / 7.9    65.6 / 5.5     114.6 / 7.3    67.4 / 5.2
===============================  ======  =============  =============  =============  =============

Figures are mean / spread in ps. Shift mode adds 70.1 ps at SS and 38.1 ps
at FF to every core group, the ``tck`` path to the core clock mux. The
slice registers add the slice's own insertion (183.6 to 210.2 ps at SS,
111.2 to 122.9 ps at FF, from the slice's own session) to the top's arrival
at the slice pins; these two analyses are summed, not timed flat. The pins
of ``u_slice2`` and ``u_slice3`` see the clock about 20 ps after those of
``u_slice0`` and ``u_slice1``.

The late path to the latest ungated register (``u_window.in_data[181]``)
runs from the port through ``clkbuf_0_clk`` (26.7 ps), the mux (55.6 ps at
its output) and eight BUFx12 levels, three of them leaf buffers in series,
to 460.9 ps at SS. The 31 clock gates' registers sit 430.7 to 467.2 ps on
average per gate; the 22 gates of the master weights alone span 436.9 to
467.2 ps.

3 Hold cells
============

Every hold cell is named ``hold*``. The top holds 3,445 (1,931 first seen
in the clock-tree stage, 1,514 in the route stage, none later) and each
slice 1,183 (528 and 655). The class follows from the mode with the least
slack through the cell and that mode's worst path. Worst and median give
the endpoints' slack beyond the 10 ps margin at FF on the final parasitics.

================================  =====  =====  =======  ===========  ============
Class (top)                       Cells  CTS    Route    Worst (ps)   Median (ps)
================================  =====  =====  =======  ===========  ============
``rx_data``, ``rx_valid``         1,237  1,039  198      13.6         29.3
AHB inputs                        247    121    126      31.4         39.3
``scan_in``                       207    158    49       36.0         75.6
``rst_n`` and TAP inputs          11     7      4        7.3          41.0
Scan, TAP lockup to a gate        40     28     12       125.7        131.0
Scan, gated to gated              304    100    204      9.7          18.5
Scan, gated to ungated            292    121    171      10.1         18.6
Scan, ungated to gated            240    74     166      9.5          17.2
Scan, ungated to ungated          159    32     127      10.0         17.7
Register into memory              220    166    54       10.1         25.7
Register to output port           105    0      105      37.6         68.2
Register to register              383    85     298      14.1         32.2
================================  =====  =====  =======  ===========  ============

The ``rx_data`` cells are asked for by the shift and capture modes, where
the inputs refer to the mean arrival of ``tck``, which the TAP branch pulls
26 ps below the input registers at SS; in the functional mode the registers
stand 18 ps after the mean of ``clk``. ``scan_in`` is asked for by the
functional and mbist modes, where the port refers to the TAP branch and
its first registers run on ``clk``. The 40 cells on the TAP lockup
``scan_lockup_3_5`` pad two endpoints of ``u_weight_ctrl.g_master[16]``
that keep 126 to 131 ps beyond the margin in the functional mode.

The slice's 1,183 cells are 304 on its input ports (248 on the window),
642 on scan paths (8.8 ps worst, 16.2 ps median above the margin) and 237
on other paths, 213 of them into its memories.

4 Findings
==========

* The tree's depth follows the slices: their registers lie 198 ps behind
  the slice pins on average, and the trunk reaches the pins at 235 ps, so
  the top's registers are balanced to about 440 ps at SS with leaf buffers
  in series. Gated and ungated registers agree within 7 ps on average, so
  the 172 ps between the branches that the builder reported in R17 is not
  seen between registers of this layout.
* Most hold cells pad endpoints far above the margin. The port classes,
  1,702 cells, keep 29 to 76 ps above it at the median.
* Sign-off's power run gives the window's power by group; the hold and
  setup buffers are counted from its per-instance table in R38's record.

5 Not measured
==============

Hold cells resized rather than inserted keep their names and are not
counted. The stage of a cell is its first database, so the route stage
includes the repair on global routes and the one after detailed routing.
No flat timing of both levels was read for the slice registers.
