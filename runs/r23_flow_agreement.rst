.. ===========================================================================
.. r23_flow_agreement.rst: flow parasitics as at sign-off, budgets tried
.. ===========================================================================

==========================================
R23 Flow timing in agreement with sign-off
==========================================

1 Cause
=======

After R15 the flow's hold agreed with sign-off within 1.3 ps, but its setup
on register paths read up to 7 ps worse (the slice's ``func_slow``, +28.2
against +35.5 ps in R20). R15 traced this to the router's extraction, which
gave small nets more capacitance than sign-off's from the same rules file.

Both extractions of R20's routed layouts were compared net by net with
sign-off's SS parasitics. The table gives the ratio of the flow's figure to
sign-off's, less one, over 25,871 slice nets and 24,190 top nets.

==========  ===================  ===============  ===============  ==========
Level       Figure               Median           90th percentile  After
==========  ===================  ===============  ===============  ==========
rneq_slice  total capacitance    +15.8%           +36.6%           0.0%
rneq_top    total capacitance    +16.8%           +36.1%           0.0%
both        resistance           -1.8 to -2.0%    -1.0 to -1.3%    0.0%
==========  ===================  ===============  ===============  ==========

The other candidates were ruled out one by one on copies of the databases.
The rules file holds a single model, so naming model 0 changed nothing. Both
tools already took the platform's via resistances. The router extracting
the written DEF gave the same parasitics as extracting its own database, so
neither the DEF nor the router's patches explain it. None of the router's
extraction options (coupling threshold, context depth, model, resistance
limit, its older engines) came within 9% of sign-off. A fit of capacitance
against routed length on the slice gives M2 0.192 against 0.162 fF/um and
M3 0.149 against 0.136, with the upper layers within 5%.

2 Change
========

The ECO and final stages write a DEF of the block and have OpenROAD extract
it with the kit's RC script and rules file (``extract_def`` in the flow's
common settings). OpenROAD on the flow's final DEF reproduces sign-off's
parasitics exactly at both levels. The slice's timing views are written
from the same parasitics, so the top now reads the slice as sign-off
extracts it. The repair rounds after routing still use the router's own
extraction.

3 Result
========

The final stage was run again on R20's routed databases with the change
(the ECO's check before repair found no violation on either level, as in
R20, so the layouts are unchanged). Slack is in ps, flow before, flow
after and sign-off; capture equals shift and mbist equals func.

=====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Level  Scene       Setup       Setup       Setup       Hold        Hold        Hold
                   before      after       sign-off    before      after       sign-off
=====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
slice  func_slow   +28.2       +35.4       +35.5       +36.1       +35.3       +35.3
slice  func_fast   +200.6      +202.8      +214.3      +11.8       +11.4       +11.4
slice  shift_slow  +4,353.5    +4,348.4    +4,373.7    +36.1       +35.3       +35.3
slice  shift_fast  +4,430.6    +4,432.8    +4,444.3    +11.8       +11.4       +11.4
top    func_slow   +53.9       +52.1       +51.7       +40.4       +39.1       +39.1
top    func_fast   +136.3      +136.2      +142.6      +13.1       +12.8       +12.9
top    shift_slow  +413.6      +421.9      +487.6      +40.4       +39.1       +39.1
top    shift_fast  +332.1      +337.7      +376.2      +13.1       +12.8       +12.9
=====  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Hold now agrees within 0.1 ps in every scene. The worst register path of
each scene agrees within 2.7 ps (slice ``func_slow`` +35.4 against +35.5,
top ``func_fast`` +363.8 against +366.5 on ``u_slice1/scan_in[0]``). Every
setup gap left over 5 ps is an output port timed against a reference pin
(``sym_data``, ``scan_out``, ``tdo``), 6 to 66 ps on the safe side, which
section 4 takes up.

On ``sym_data[15]`` in ``func_slow`` the router takes the reference
register's early arrival (1,407.7 ps) with 26.5 ps of reconvergence credit,
where sign-off takes the late arrival (1,470.7 ps) without credit; on
``tdo`` in ``shift_slow`` the same gives 421.9 against 487.6 ps. The two
tools pick different reference registers, but their late arrivals at
sign-off differ by only 0.5 and 1.0 ps. None of the router's settings
changes this: turning reconvergence credit off moved ``sym_data[15]`` further
from sign-off and broke the register-path agreement (``func_slow`` +52.1 to
+38.6), the same-transition mode moved ``func_fast`` to +131.2, and a
propagated clock on the reference changed nothing.

4 Port budgets as numbers, tried and withdrawn
==============================================

The sign-off helper gives the mean arrival in two forms: the reference pin
of the register nearest the mean (``at_mean_arrival``), or the mean itself
as a number (``mean_clock_arrival``). In a trial every port budget added the
number to its delay (inputs) or took it off (outputs), with ``-clock``
alone, which every timer applies alike. Sign-off's sdc, clocks, constrained
and exceptions checks passed with that form at both levels.

The table compares the flow's final stage with sign-off's slack check on
the layouts of the run before (R22's stitching with the new extraction,
built in a copy of the R20 build), both with the numeric budgets. Slack is
in ps, flow and sign-off.

=====  ==========  ===================  ===================
Level  Scene       Setup                Hold
=====  ==========  ===================  ===================
slice  func_slow   +35.4 / +35.5        +35.3 / +35.3
slice  func_fast   +205.6 / +205.5      +11.4 / +11.4
slice  shift_slow  +4,358.4 / +4,358.3  +35.3 / +35.3
slice  shift_fast  +4,435.6 / +4,435.5  +11.4 / +11.4
top    func_slow   +57.7 / +56.9        +46.9 / +46.8
top    func_fast   +136.6 / +137.4      +14.1 / +14.1
top    shift_slow  +448.5 / +448.9      +46.9 / +46.8
top    shift_fast  +353.9 / +353.8      +14.1 / +14.1
=====  ==========  ===================  ===================

Every scene then agreed within 0.8 ps on setup and 0.1 ps on hold. A clean
build with the numeric budgets (R24, stopped after both levels reached GDS)
showed the cost in the flow itself. The number is fixed when the
constraints are read, while a reference pin follows its register as the
parasitics change, and between the tree's placement estimates and the final
extraction the mean of ``clk`` moved by 12.4 ps at FF and 17.7 ps at SS.
The repairs after global routing therefore worked on stale budgets.
Against the same flow with reference pins (the layout of section 3 built
again with the new extraction), the top's hold buffers rose from 3,652 to
7,181 and its setup buffers from 1,546 to 3,135 (26,403 placed cells
against 21,394), the ECO stage had to mend 18 setup misses, and the top closed at +1.6 ps (``rx_data`` into ``u_window``, behind
13 hold buffers that leave 171 ps of hold slack at FF). The slice closed at
+17.5 ps on its ``soft_data`` outputs, since the mean lies before the late
arrival that sign-off had taken at the reference pin.

The numeric form was withdrawn, and the constraints keep the reference
pins. The flow would need to read its constraints again after every change
of parasitics in the routing stage before the numbers can serve. The output
gap of section 3 stays open, on the safe side.

5 Not checked
=============

The TT corner was not compared. R24's sign-off was stopped, so the numeric
budgets were judged by sign-off only through the slack, clocks, sdc,
constrained and exceptions checks above.
