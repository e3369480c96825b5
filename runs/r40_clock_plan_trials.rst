.. ===========================================================================
.. r40_clock_plan_trials.rst: trials of the core clock plan to global routing
.. ===========================================================================

===================================================
R40 Trials of the core clock plan to global routing
===================================================

1 Runs
======

Each trial builds the top's clock tree and its global routes from the
placement of the present sources (revision 4, stitched as before) with the
settings of ``flow/trials/NAME.tcl`` (``make trial-NAME``), on 8 threads.
They ran on the sources of commits 3db4662 to 57b5159, which differ in the
trial settings, the chain order script and the second global route alone;
t0, t3, t4 and t5 ran their route stage again at 57b5159 with the same
figures.
The route stage stops after its repair on global routes and routes the
repaired placement once more for its congestion. ``r13`` reads release
1.3's own clock-tree database through the same route stage, so that every
figure below has release 1.3 beside it at the same stage. Hold cells and
clock arrival come from ``make baseline`` at the stage (``BASELINE_STAGE=cts``
or ``global``), on that stage's own estimate.

======  ==========================================================================
Trial   Settings
======  ==========================================================================
r13     release 1.3's clock-tree database, its slice views
t0      control: release 1.3's tree settings on the present sources
t1      probe before the review: mux at the ``clk`` pin, ``rx_data`` leaves 40 ps
        early
t2      P2 (BUFx12, BUFx16f and BUFx24, BUFx24 root), P4 (20 ps), P5, hold on
        global routes only
t3      P4 (20 ps) and P5, hold repaired at the tree stage and on global routes
t4      P4 (20 ps), P5, hold on global routes only: the reviewed plan without P2
t5      as t4 without P4
t6      as t3 with P4 at 10 ps
======  ==========================================================================

t1 was run before the plan's review, to learn what the tree builder does
with a root at the pin and with pin latency; it is not a trial of the plan.
P6's removal stage needs a routed layout and was not tried; its expected
effect comes from R39's estimate.

2 Results
=========

The table gives, after the repair on global routes, the hold cells of the
top, the worst setup slack in the functional mode at SS and the worst hold
slack at FF over the four modes, and the overflow of the second global
route over the adjusted capacity, over the die and in the west region (x
below 46.08 um). The tree's latency is the builder's report at the tree
stage.

======  ================  ==========  ==========  ========  ========  ==============  ==============
Trial   Latency (ps)      Hold cells  Hold cells  Setup SS  Hold FF   Overflow, die   Overflow, west
                          tree stage  global      (ps)      (ps)      (tracks)        (tracks)
======  ================  ==========  ==========  ========  ========  ==============  ==============
r13     228.2 to 455.6    1,931       2,882       72.8      11.1      2,658           142
t0      234.1 to 450.3    1,814       3,049       52.1      10.3      2,651           135
t1      319.8 to 531.2    2,691       n/m         2.4       4.8       n/m             n/m
t2      234.5 to 446.1    49          3,919       56.6      -3.5      n/m             n/m
t3      271.1 to 474.7    1,365       2,702       50.3      11.7      1,990           133
t4      271.1 to 474.7    25          2,628       30.5      10.3      2,005           139
t5      234.1 to 450.3    13          3,003       41.6      10.4      2,380           145
t6      243.6 to 457.9    1,365       2,944       -38.8     10.9      n/m             n/m
======  ================  ==========  ==========  ========  ========  ==============  ==============

n/m: not measured; the second global route was added after these trials,
and they were not run again, since their other figures had already ruled
them out. Counts include the 7 to 10 cells that placement inserts.

The hold cells at global routing fall into these classes:

======  ======  =====  =======  ======  ========  ==========  ======  ========
Trial   rx      AHB    scan_in  Scan    of them   Into        Output  Register
        inputs  input                   TAP       memories    ports   to reg.
======  ======  =====  =======  ======  ========  ==========  ======  ========
r13     1,221   121    192      722     40        206         105     308
t0      1,203   90     248      752     43        261         125     362
t3      1,192   105    229      250     50        234         108     572
t4      969     40     207      285     54        170         248     702
t5      1,582   31     215      235     50        223         153     548
======  ======  =====  =======  ======  ========  ==========  ======  ========

The clock arrival at the tree stage, mean and spread in ps at SS in the
functional mode:

=======================  ==============  ==============  ==============
Group                    r13             t0              t3 and t4
=======================  ==============  ==============  ==============
Slice clock pins         253.6 / 27.0    254.5 / 17.8    285.2 / 1.9
Ungated registers        456.9 / 35.7    447.0 / 23.4    474.1 / 29.1
Gated registers          465.6 / 31.2    447.6 / 24.9    484.5 / 23.1
``rx_data`` registers    476.6 / 7.7     452.4 / 3.6     459.7 / 3.8
Slice registers          451.6 / 53.6    452.5 / 44.4    483.2 / 28.6
=======================  ==============  ==============  ==============

The scenes at the tree stage and after the repair on global routes, each
as setup / hold in ps, from the stages' own reports:

.. code-block:: text

   trial  stage  func SS         func FF         shift SS        shift FF        capture SS      capture FF      mbist SS        mbist FF
   r13    tree      64.2/31.4      132.9/10.0      405.7/31.4      331.6/10.0      405.7/31.4      331.6/10.0       64.2/31.4      132.9/10.0
   r13    global    72.8/38.5      136.7/11.1      438.8/38.5      351.7/11.1      438.8/38.5      351.7/11.1       72.8/38.5      136.7/11.1
   t0     tree      35.9/32.7      134.6/10.1      384.7/32.7      316.5/10.1      384.7/32.7      316.5/10.1       35.9/34.1      134.6/10.1
   t0     global    52.1/40.4      137.0/11.9      422.1/40.4      342.9/10.3      422.1/40.4      342.9/10.3       52.1/40.4      137.0/11.9
   t1     tree      43.4/32.3      134.3/10.0      529.6/32.3      407.0/10.0      529.6/32.3      407.0/10.0       43.4/32.3      134.3/10.0
   t1     global     2.4/45.7      138.2/4.8       630.6/46.0      488.9/11.5      630.6/46.0      488.9/11.5        2.4/45.7      138.2/4.8
   t2     tree      44.6/-298.2    134.3/-212.5    358.1/-62.5     312.1/-51.7     358.1/-62.5     312.1/-51.7      44.6/-298.2    134.3/-212.5
   t2     global    56.6/14.7      136.5/-3.5      389.7/10.4      339.9/11.5      389.7/10.4      339.9/11.5       56.6/14.7      136.5/-3.5
   t3     tree      32.6/29.3      134.6/10.4      414.1/29.3      333.7/9.6       414.1/29.3      333.7/9.6        32.6/29.3      134.6/10.4
   t3     global    50.3/44.4      137.1/11.7      470.1/44.4      355.0/11.7      470.1/44.4      355.0/11.7       50.3/44.5      137.1/11.7
   t4     tree      32.6/-352.0    134.6/-224.5    414.1/-60.4     333.7/-41.4     414.1/-60.4     333.7/-41.4      32.6/-352.0    134.6/-224.5
   t4     global    30.5/41.3      137.2/10.3      491.0/42.4      388.9/11.4      491.0/42.4      388.9/11.4       30.5/41.3      137.2/10.3
   t5     tree      52.1/-315.5    134.6/-209.5    384.7/-58.7     316.5/-53.7     384.7/-58.7     316.5/-53.7      52.1/-315.5    134.6/-209.5
   t5     global    41.6/39.9      134.8/10.4      453.4/40.3      350.7/10.6      453.4/40.3      350.7/10.6       41.6/39.9      134.8/10.4
   t6     tree      42.5/34.5      134.6/10.1      396.0/34.5      325.1/10.1      396.0/34.5      325.1/10.1       42.5/34.5      134.6/10.1
   t6     global   -38.8/35.6      137.3/10.9      424.4/35.6      346.1/10.9      424.4/35.6      346.1/10.9      -38.8/43.9      137.3/11.4

Hold at SS after the repair was 38.5 ps or more in every trial but t2
(10.4 ps) and t6 (35.6 ps). t2, t4 and t5 carry no hold repair at the tree
stage, which is why their hold there is negative.

3 Reading
=========

* P1: the probe t1 put the mux at the pin and the tree's latency rose by
  80 ps, with 2,691 hold cells at the tree stage. The mux stays.
* P2: the larger trunk buffers of t2 left the latency where it was (234.5
  to 446.1 ps) and the repair on global routes then ran out of buffers
  (3,812 inserted, RSZ-0508) with hold 3.5 ps short. P2 is dropped.
* P5 takes the scan class from 722 (release 1.3) to 235 to 285 cells, and
  the chain wire falls from 14,772 to about 11,000 um. The leaf changes
  along the chains fell from about 1,900 to 430 to 505; 50 to 54 cells
  stay on the two TAP lockup paths.
* P4 built the ``rx_data`` registers 14 ps before the ungated mean at the
  tree stage (5 ps after it in t0), and with it the builder brought the
  four slice pins together (spread 1.9 ps at the tree stage and 5.8 to
  14.5 ps at global routing, against 17.8 and 30.5 in t0) and the slice registers' spread from 44 to 29 ps,
  but the whole tree came 27 ps later. With hold on global routes only,
  P4 took 613 cells off ``rx_data`` (t4 against t5); with both repairs it
  took few (t3 against t0). The registers it launches into took more:
  register to register rose from 308 to 572 and 702 cells. At 10 ps (t6)
  it gained nothing and the setup repair missed by 38.8 ps.
* Hold on global routes only (t4) gave the fewest cells and the least
  surplus above the margin (median 20.4 ps against 37.1 in t3), and the
  west region's overflow did not rise against release 1.3 (139 against
  142 tracks), which answers finding K-8. Its setup after the repair was
  the lowest of the useful trials (30.5 ps against 50.3 in t3).
* Every useful trial routes with less congestion than release 1.3: 1,990
  to 2,380 tracks over the die against 2,658, mostly from the shorter
  chain wire.

The second part starts from t3's settings: P4 at 20 ps, P5, hold repaired
at both stages, and P6's removal stage after the last repair. t3 keeps
20 ps more setup than t4 at global routing with 74 more hold cells, which
the removal stage takes out with the rest of the surplus.

4 Expected figures of the routed layout
=======================================

The table gives what the plan is expected to reach in the second part,
each with its reason. They are estimates, not measurements.

===============================  ==============  ================  ==========================================================
Figure                           Release 1.3     Expected          Reason
===============================  ==============  ================  ==========================================================
Top hold cells                   3,445           1,500 to 1,900    t3 has 2,702 at global routing; release 1.3's routed
                                                                   repair added 563 more; R39's removal estimate takes about
                                                                   half of what stands
Top placed cells                 21,560          19,600 to 20,000  21,560 less the hold cells removed; the other classes as
                                                                   in t3's stages
Spread over the top's core       48.1 (SS),      about 40 (SS),    t3's tree stage spread of 29 ps (ungated) and 23 ps
registers, func and shift        equal in shift  equal in shift    (gated) grows as release 1.3's did from tree stage to
                                                                   final; shift adds a constant
Insertion, ungated mean (SS)     439.0           455 to 465        t3's tree is 17 ps later than release 1.3's at the tree
                                                                   stage
Top setup slack (ps)             +66.2           +35 to +55        t3 at global routing keeps 22 ps less than release 1.3
                                                                   (50.3 against 72.8)
Top hold slack (ps)              +14.4           +10 to +11        the removal stage pads to the 10 ps margin
Slice setup and hold (ps)        +30.6 / +12.3   unchanged         the slices are not laid out anew
Flat setup and hold (ps)         +30.5 / +12.3   +30 / +12         bound by the slices; top paths keep more
Top power at the capture window  119.9           119.6 to 119.9    hold buffers take 0.61 mW now and about half go; the clock
(mW)                                                               tree takes about 2% more for the later tree
===============================  ==============  ================  ==========================================================

5 Not done
==========

P6's removal stage was not written or tried; P3 was not tried, since it
keeps the present gates. No trial was routed in detail, so every figure
above rests on the router's estimates at the tree stage and at global
routing. t1, t2 and t6 were not routed a second time for congestion.
