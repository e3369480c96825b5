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
to 460.9 ps at SS:

.. code-block:: text

   step  pin                                cell                 edge  part   delay (ps)  arrival (ps)
   ----  ---------------------------------  -------------------  ----  -----  ----------  ------------
      1  clk                                port                 rise  start           -           0.0
      2  clkbuf_0_clk/A                     BUFx12f_ASAP7_75t_L  rise  wire          5.3           5.3
      3  clkbuf_0_clk/Y                     BUFx12f_ASAP7_75t_L  rise  cell         21.3          26.7
      4  u_core_clock_mux.u_mux/A1          AO22x2_ASAP7_75t_SL  rise  wire          3.3          30.0
      5  u_core_clock_mux.u_mux/Y           AO22x2_ASAP7_75t_SL  rise  cell         25.7          55.6
      6  clkbuf_0__05136_/A                 BUFx12f_ASAP7_75t_L  rise  wire          0.5          56.1
      7  clkbuf_0__05136_/Y                 BUFx12f_ASAP7_75t_L  rise  cell         23.2          79.3
      8  clkbuf_2_0_0__05136_/A             BUFx12_ASAP7_75t_L   rise  wire         12.2          91.5
      9  clkbuf_2_0_0__05136_/Y             BUFx12_ASAP7_75t_L   rise  cell         38.8         130.3
     10  clkbuf_3_0__f__05136_/A            BUFx12f_ASAP7_75t_L  rise  wire         13.1         143.4
     11  clkbuf_3_0__f__05136_/Y            BUFx12f_ASAP7_75t_L  rise  cell         33.2         176.6
     12  clkbuf_4_0__f__05136_/A            BUFx12_ASAP7_75t_L   rise  wire          3.7         180.3
     13  clkbuf_4_0__f__05136_/Y            BUFx12_ASAP7_75t_L   rise  cell         43.2         223.6
     14  clkbuf_leaf_2__05136_/A            BUFx12_ASAP7_75t_L   rise  wire         12.9         236.4
     15  clkbuf_leaf_2__05136_/Y            BUFx12_ASAP7_75t_L   rise  cell         48.5         285.0
     16  clkbuf_leaf_6__05136_/A            BUFx12_ASAP7_75t_L   rise  wire         11.6         296.6
     17  clkbuf_leaf_6__05136_/Y            BUFx12_ASAP7_75t_L   rise  cell         45.5         342.1
     18  clkbuf_6_2__f__05136_/A            BUFx12_ASAP7_75t_L   rise  wire          6.0         348.1
     19  clkbuf_6_2__f__05136_/Y            BUFx12_ASAP7_75t_L   rise  cell         49.1         397.2
     20  clkbuf_leaf_51__05136_/A           BUFx12_ASAP7_75t_L   rise  wire         11.7         408.9
     21  clkbuf_leaf_51__05136_/Y           BUFx12_ASAP7_75t_L   rise  cell         49.5         458.4
     22  u_window.in_data[181]$_DFF_P_/CLK  SDFHx1_ASAP7_75t_R   rise  wire          2.5         460.9

The 31 clock gates' registers sit 430.7 to 467.2 ps on average per gate;
the 22 gates of the master weights alone span 436.9 to 467.2 ps.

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

The report's class tables give the stage, the modes with the least slack
(a cell counts in each mode that reaches it) and the endpoints, for the top
and then the slice:

.. code-block:: text

   class                      cells  5_3_stitch  6_cts  7_route  7_eco  8_final  layout  func  shift  capture  mbist  endpoints  worst (ps)  median (ps)
   -------------------------  -----  ----------  -----  -------  -----  -------  ------  ----  -----  -------  -----  ---------  ----------  -----------
   input ports                 1702           7   1318      377      0        0       0   190   1512     1512    190       1319         7.3         39.4
     AHB                        247           0    121      126      0        0       0     0    247      247      0         87        31.4         39.3
     TAP                          6           0      3        3      0        0       0     6      0        0      6          7         7.3         12.5
     rst_n                        5           0      4        1      0        0       0     0      5        5      0       1017        17.7         41.0
     rx_data, rx_valid         1237           7   1032      198      0        0       0     0   1237     1237      0        193        13.6         29.3
     scan_in                    207           0    158       49      0        0       0   184     23       23    184         16        36.0         75.6
   scan                        1035           0    355      680      0        0       0  1023    986      984   1023        862         9.5         18.1
     TAP -> gated                40           0     28       12      0        0       0    40      0        0     40          2       125.7        131.0
     gated -> gated             304           0    100      204      0        0       0   302    304      302    302        271         9.7         18.5
     gated -> ungated           292           0    121      171      0        0       0   286    283      285    286        230        10.1         18.6
     ungated -> gated           240           0     74      166      0        0       0   238    240      240    238        217         9.5         17.2
     ungated -> ungated         159           0     32      127      0        0       0   157    159      157    157        142        10.0         17.7
   reset                          0           0      0        0      0        0       0     0      0        0      0          0           -            -
   other paths                  708           0    251      457      0        0       0   338    705      707    152        400        10.1         26.9
     register into memory       220           0    166       54      0        0       0   220    220      220     34        200        10.1         25.7
     register to output port    105           0      0      105      0        0       0     0    105      105      0         36        37.6         68.2
     register to register       383           0     85      298      0        0       0   118    380      382    118        165        14.1         32.2
   unconstrained                  0           0      0        0      0        0       0     0      0        0      0          0           -            -
   all hold cells              3445           7   1924     1514      0        0       0  1551   3203     3203   1365       2543         7.3         30.8

.. code-block:: text

   class                   cells  5_3_stitch  6_cts  7_route  7_eco  8_final  layout  func  shift  capture  mbist  endpoints  worst (ps)  median (ps)
   ----------------------  -----  ----------  -----  -------  -----  -------  ------  ----  -----  -------  -----  ---------  ----------  -----------
   input ports               304           1    192      111      0        0       0   304    304      304    304        124         5.8         17.5
     BIST                     12           0      0       12      0        0       0    12     12       12     12         12        23.9         28.3
     capture read             10           0      0       10      0        0       0    10     10       10     10          9        17.0         25.6
     rst_n                     2           0      1        1      0        0       0     2      2        2      2          1        13.6         13.6
     weights                  32           1     18       13      0        0       0    32     32       32     32         14        11.8         16.3
     window                  248           0    173       75      0        0       0   248    248      248    248         88         5.8         16.5
   scan                      642           0    140      502      0        0       0   640    642      640    640        618         8.8         16.2
     gated -> gated           21           0      4       17      0        0       0    21     21       21     21         20        11.2         15.8
     gated -> ungated        195           0     46      149      0        0       0   195    195      195    195        194        10.3         16.6
     ungated -> gated        268           0     82      186      0        0       0   266    268      266    266        246        10.0         14.8
     ungated -> ungated      158           0      8      150      0        0       0   158    158      158    158        158         8.8         17.0
   reset                       0           0      0        0      0        0       0     0      0        0      0          0           -            -
   other paths               237           0    195       42      0        0       0   233    233      233     76        172        11.9         22.6
     register into memory    213           0    195       18      0        0       0   209    209      209     52        148        11.9         23.8
     register to register     24           0      0       24      0        0       0    24     24       24     24         24        15.8         19.4
   unconstrained               0           0      0        0      0        0       0     0      0        0      0          0           -            -
   all hold cells           1183           1    527      655      0        0       0  1177   1179     1177   1020        914         5.8         17.1

By the greedy estimate of ``make baseline`` 1,681 of the top's cells and
573 of the slice's could go while every endpoint they pad keeps the margin
at FF; a session that removed them left the slice at 10.67 ps and the top
at 9.77 ps in shift and capture, 0.23 ps under the margin at 7 endpoints,
so the estimate is slightly optimistic.

4 Power
=======

``make baseline-power`` reads sign-off's power runs of R38 at the capture
window. The totals equal the figures that ``runs/signoff.csv`` holds from
R36 (22.1643 and 119.901 mW). The buffers are part of sign-off's
combinational group.

=========================  ===========  ===========
Group (mW)                 Slice        Top
=========================  ===========  ===========
Total                      22.164       119.901
Clock tree                 1.326        1.442
Registers                  5.135        2.830
Combinational logic        4.065        3.695
Memories and slices        11.638       111.933
Leakage, of all cells      0.335        0.667
Hold buffers               0.250        0.609
Setup buffers              0.287        0.907
Design-rule buffers        0.001        1.083
Port buffers               0.100        0.141
=========================  ===========  ===========

5 Placed cells of the top
=========================

The floorplan check counts 21,266 placed cells on the final top and 294
spare cells apart, 21,560 in all as sign-off counts them. ``make
baseline-cells`` classes them: 14,431 synthesized cells kept, and 7,129
added ones, of which 3,445 hold buffers, 1,603 setup buffers and 19 cells
of rebuilt logic, 1,169 slew, capacitance and long-wire buffers, 321 port
buffers, 250 clock buffers (4 of them memory leaves), 294 spare cells, 20
tie cells and 8 lockup latches. On the final layout the check's spare
group rules fail for groups 00, 01 and 14, whose cells the release 1.3 fix
uses, and every reach rule passes.

6 Findings
==========

* The tree's depth follows the slices: their registers lie 198 ps behind
  the slice pins on average, and the trunk reaches the pins at 235 ps, so
  the top's registers are balanced to about 440 ps at SS with leaf buffers
  in series. Gated and ungated registers agree within 7 ps on average, so
  the 172 ps between the branches that the builder reported in R17 is not
  seen between registers of this layout.
* Most hold cells pad endpoints far above the margin. The port classes,
  1,702 cells, keep 29 to 76 ps above it at the median.
* The chain links within one clock leaf carry no hold cell; the padded
  scan links all change leaf (review finding K-1, from these layouts).

7 Not measured
==============

Hold cells resized rather than inserted keep their names and are not
counted. The stage of a cell is its first database, so the route stage
includes the repair on global routes and the one after detailed routing.
No flat timing of both levels was read for the slice registers.
