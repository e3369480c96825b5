.. ===========================================================================
.. runs.rst: table of implementation runs
.. ===========================================================================

=======================
Lescar-RNEQ run table
=======================

1 Runs
======

Every run that reached a stage is listed below, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty of the
specification, in the functional mode. Placement figures use estimated wires
and ideal clocks. Hold is before any clock tree. Overflow and DRC count are
given once the design is routed. Area is the placed standard-cell area in
um2, without macros.

====  =====  ==  =========  ========  ==========  ========  ========  =========  ====  ========  ==============================================
Run   Level  D   Stage      WNS (ps)  TNS (ps)    Hold(ps)  Overflow  DRC count  Util  Area      Record and change
====  =====  ==  =========  ========  ==========  ========  ========  =========  ====  ========  ==============================================
s1    slice  3   placement  0.0       0           -8.7      n/a       n/a        55%   2,840     first outline 60.480 x 137.160 um
s2    slice  5   synthesis  n/a       n/a         n/a       n/a       n/a        60%   n/a       R01: D = 5, outline too small
s3    slice  5   placement  0.0       0           -8.7      n/a       n/a        55%   3,629     R02: outline 63.936 x 143.640 um
t1    top    5   placement  -101.1    -2,559      -8.9      n/a       n/a        n/a   n/a       first die 317.52 x 158.76 um
t2    top    5   placement  -86.8     -2,233      -8.9      n/a       n/a        n/a   n/a       die 331.56 x 165.78 um
t3    top    5   placement  -85.6     -2,219      -8.9      n/a       n/a        n/a   n/a       R02: committed top constraints
s4    slice  5   placement  0.0       0           -8.7      n/a       n/a        55%   3,629     rerun with the current RTL, unchanged
t4    top    5   placement  +112.3    0           -8.9      n/a       n/a        n/a   n/a       R03: trainer rebuilt, sym_* from registers
b5    slice  5   routed     +23.1     0           +11.8     none      0          57%   3,740     R04: stitched, clock tree, routed, GDS
t7    top    5   routed     +37.2     0           +14.7     none      0          79%   3,560     R06: memories raised, M8 every 12.5 um
so1   slice  5   sign-off   +31.3     0           +11.7     none      0          57%   3,740     R05: 23 passed, 5 failed
so2   top    5   sign-off   +62.7     0           +14.6     none      0          79%   3,560     R06: 24 passed, 5 failed
so3   slice  5   sign-off   +31.3     0           +11.7     none      0          57%   3,740     R07: 26 passed, mutants missed
ir1   top    5   ir only    n/a       n/a         n/a       n/a       n/a        79%   3,560     R08: one VSS bump removed
ir2   top    5   ir only    n/a       n/a         n/a       n/a       n/a        79%   3,560     R09: M8 and M9 drawn wider in R06's DEF
b6    slice  5   routed     +33.2     0           +10.6     none      0          56%   3,737     R10: a clock leaf buffer for each memory
t8    top    5   routed     +35.3     0           +15.3     none      0          79%   3,667     R10: head gates, memory leaves, wider mesh
so4   slice  5   sign-off   +42.1     0           +10.4     none      0          56%   3,692     R11: SIGNOFF PASS, 27 passed
so5   top    5   sign-off   +63.1     0           +14.8     none      0          79%   3,615     R12: SIGNOFF PASS, 29 passed
ir3   top    5   ir only    n/a       n/a         n/a       n/a       n/a        79%   3,615     R12: one VSS bump removed
p1    slice  5   routed     +27.2     0           +12.9     none      0          57%   3,771     R13: pins by interface and bit
p2    top    5   routed     +18.0     0           +15.4     none      0          79%   3,616     R13: pins by interface and bit
e1    slice  5   eco        +33.2     0           +10.6     none      0          56%   3,737     R14: ECO stage on b6, copied unchanged
e2    slice  5   routed     -30.1     -93.5       -13.7     n/a       0          56%   3,736     R14: b6 copy, 4 cells downsized, 3 hold buffers out
e3    slice  5   eco        +2.2      0           +9.0      n/a       0          56%   3,737     R14: ECO on e2, 3 buffers and 4 Vt swaps
x1    top    5   routed     +34.6     0           +15.4     none      0          79%   n/a       R15, R16: scenes of their own, TAP tck branch
x2    top    5   routed     +11.5     0           +15.4     none      0          79%   n/a       R17: held-port repair after the tree only
p4    slice  5   routed     +28.2     0           +11.8     none      0          57%   3,766     R13: p1 pins, current flow
p5    top    5   routed     +62.4     0           +14.4     none      0          79%   3,473     R13: p2 pins, TAP tck branch, routed repair
mu1   slice  5   mutants    n/a       n/a         n/a       n/a       n/a        n/a   n/a       R19: control mutants 16 of 20, 93/101/103/107 left
mu2   top    5   mutants    n/a       n/a         n/a       n/a       n/a        n/a   n/a       R19: control mutants 19 of 20, 90 caught, 95 proved
b7    slice  5   routed     +28.2     0           +11.8     none      0          57%   3,722     R20: clean make signoff of 9611a62
t9    top    5   routed     +53.9     0           +13.1     none      0          79%   3,411     R20: clean make signoff of 9611a62
so6   slice  5   sign-off   +35.5     0           +11.4     none      0          57%   3,722     R20: SIGNOFF PASS, 28 passed, recorded
so7   top    5   sign-off   +51.7     0           +12.9     none      0          79%   3,411     R20: SIGNOFF PASS, 29 passed, recorded
so8   slice  5   release    +35.5     0           +11.4     none      0          57%   3,722     R21: SIGNOFF PASS with the release bars, 29 passed
so9   top    5   release    +51.7     0           +12.9     none      0          79%   3,411     R21: SIGNOFF PASS with the release bars, 30 passed
t10   top    5   routed     +44.3     0           +14.6     none      0          79%   n/a       R22: regions by x, stripes in the west region
so10  top    5   slack      +46.7     0           +14.3     n/a       n/a        79%   n/a       R22: t10, sign-off slack and electrical only
ir4   top    5   ir only    n/a       n/a         n/a       n/a       n/a        79%   n/a       t10, one VSS bump removed, slice power not loaded
b8    slice  5   routed     +35.4     0           +11.4     none      0          57%   n/a       R23: extraction by OpenROAD in ECO and final
t11   top    5   routed     +46.5     0           +14.1     none      0          79%   n/a       R23: t10 with b8's views and the new extraction
so11  slice  5   slack      +35.5     0           +11.4     n/a       n/a        57%   n/a       R23: b8 with numeric port budgets, five checks
so12  top    5   slack      +56.9     0           +14.1     n/a       n/a        79%   n/a       R23: t11 with numeric port budgets, five checks
mu3   slice  5   mutants    n/a       n/a         n/a       n/a       n/a        n/a   n/a       control mutants 17 of 20, 93 caught by the tap run
mu4   top    5   mutants    n/a       n/a         n/a       n/a       n/a        n/a   n/a       control mutants 19 of 20 with the new tap run
b9    slice  5   routed     +17.5     0           +11.6     none      0          57%   n/a       R24: numeric budgets, clean build, stopped at GDS
t12   top    5   routed     +1.6      0           +10.9     none      0          79%   n/a       R24: numeric budgets, 26,403 placed cells
b10   slice  5   routed     +35.4     0           +11.4     none      0          57%   3,722     R25: clean make signoff of f35020b
t13   top    5   routed     +46.5     0           +14.1     none      0          79%   3,328     R25: clean make signoff of f35020b
so13  slice  5   sign-off   +35.5     0           +11.4     none      0          57%   3,722     R25: SIGNOFF PASS, 28 passed, recorded
so14  top    5   sign-off   +46.6     0           +14.1     none      0          79%   3,328     R25: SIGNOFF PASS, 29 passed, recorded
ir5   top    5   ir only    n/a       n/a         n/a       n/a       n/a        79%   3,328     R25: one VSS bump removed, VSS 1.724%
b11   slice  5   routed     +35.4     0           +11.4     none      0          57%   3,722     R27: clean make signoff of b1d6252, as b10
t14   top    5   routed     +46.5     0           +14.1     none      0          79%   3,328     R27: clean make signoff of b1d6252, as t13
so15  slice  5   sign-off   +35.5     0           +11.4     none      0          57%   3,722     R27: SIGNOFF PASS, 28 passed, recorded
so16  top    5   sign-off   +46.6     0           +14.1     none      0          79%   3,328     R27: SIGNOFF PASS, 29 passed, recorded
ir6   top    5   ir only    n/a       n/a         n/a       n/a       n/a        79%   3,328     R27: one VSS bump removed, VSS 1.724%
so17  slice  5   release    +35.5     0           +11.4     none      0          57%   3,722     R28: SIGNOFF PASS with the release bars, 29 passed
so18  top    5   release    +46.6     0           +14.1     none      0          79%   3,328     R28: SIGNOFF PASS with the release bars, 30 passed
t15   top    5   routed     +20.8     0           +10.6     none      0          79%   n/a       R29: few-cells setup repair on global routes, not taken
b12   slice  5   routed     +35.5     0           +9.1      none      0          57%   3,691     R30: routed hold repair without slack in hand
t16   top    5   routed     +24.0     0           +9.2      none      0          79%   3,485     R30: same, on b12's views, 24,383 placed cells
so19  slice  5   sign-off   +35.6     0           +9.2      none      0          57%   3,691     R30: SIGNOFF PASS, 28 passed, withdrawn
so20  top    5   sign-off   +23.9     0           +9.7      none      0          79%   3,485     R30: SIGNOFF PASS, 29 passed, withdrawn
b13   slice  5   routed     +39.9     0           +11.5     none      0          56%   n/a       R31: delay cells in hold repair, not taken
t17   top    5   routed     +2.8      0           +15.1     none      0          78%   n/a       R31: delay cells in hold repair, on b13's views
so21  slice  5   slack      +40.4     0           +11.5     n/a       n/a        56%   n/a       R31: b13, slack, clocks and electrical only
so22  top    5   slack      +2.6      0           +15.1     n/a       n/a        78%   n/a       R31: t17, slack, clocks and electrical only
st1   slice  5   stitch     n/a       n/a         n/a       n/a       n/a        n/a   n/a       R31: stitch stage with buffers followed, as R27
st2   top    5   stitch     n/a       n/a         n/a       n/a       n/a        n/a   n/a       R31: stitch stage with buffers followed, as R27
b14   slice  5   routed     +35.4     0           +11.4     none      0          57%   3,722     R32: clean make signoff of a5a77f9, as b11
t18   top    5   routed     +46.5     0           +14.1     none      0          79%   3,328     R32: clean make signoff of a5a77f9, as t14
so23  slice  5   sign-off   +35.5     0           +11.4     none      0          57%   3,722     R32: SIGNOFF PASS, 28 passed, recorded
so24  top    5   sign-off   +46.6     0           +14.1     none      0          79%   3,328     R32: SIGNOFF PASS, 29 passed, recorded
ir7   top    5   ir only    n/a       n/a         n/a       n/a       n/a        79%   3,328     R32: one VSS bump removed, VSS 1.724%
b15   slice  5   routed     +28.3     0           +11.7     none      0          56%   n/a       R33: trial 1 with spares, clock pin of spare flops open
t19   top    5   routed     +38.1     0           +15.1     none      0          78%   n/a       R33: trial 1 with spares and revision pairs
b16   slice  5   routed     +30.5     0           +12.3     none      0          56%   n/a       R33: trial 2, scan_en tree slew missed by the flow
so25  slice  5   sign-off   +30.6     0           +12.3     none      0          56%   n/a       R33: FAIL, electrical (10 pins) and record
t20   top    5   routed     +53.9     0           +11.8     none      0          78%   n/a       R33: trial 2
b17   slice  5   routed     +30.5     0           +12.3     none      0          57%   n/a       R33: trial 3, held trees judged by the flow
t21   top    5   routed     +67.8     0           +14.4     none      0          78%   n/a       R33: trial 3
b18   slice  5   routed     +30.5     0           +12.3     none      0          57%   3,749     R34: clean make signoff of 2464679
t22   top    5   routed     +67.8     0           +14.4     none      0          78%   3,343     R34: clean make signoff of 2464679
so26  slice  5   sign-off   +30.6     0           +12.3     none      0          57%   3,749     R34: SIGNOFF PASS, 28 passed, recorded
so27  top    5   sign-off   +66.2     0           +14.4     none      0          78%   3,343     R34: SIGNOFF PASS, 29 passed, recorded
rl3   both   5   release    +30.6     0           +12.3     none      0          n/a   n/a       R34: --release, SIGNOFF PASS at both levels
fx1   top    5   metal fix  +67.8     0           +14.4     none      0          78%   3,343     R35: seven routing trials of the CMD_REFUSED fix
b19   slice  5   routed     +30.5     0           +12.3     none      0          57%   3,749     R36: release 1.2 base from 2f0ce74, sums equal
t23   top    5   routed     +67.8     0           +14.4     none      0          78%   3,343     R36: release 1.2 base from 2f0ce74, sums equal
fx2   top    5   metal fix  +67.8     0           +14.4     none      0          78%   3,343     R36: 23 spares, 48 nets, V1 to M4, sums as committed
so28  slice  5   sign-off   +30.6     0           +12.3     none      0          57%   3,749     R36: SIGNOFF PASS, 27 passed (lock n/a), recorded
so29  top    5   sign-off   +66.2     0           +14.4     none      0          78%   3,343     R36: SIGNOFF PASS, 29 passed (lock n/a), recorded
rl4   both   5   release    +30.6     0           +12.3     none      0          n/a   n/a       R37: --release on R36's layouts, PASS, 29 and 31 passed
b20   slice  5   routed     +30.5     0           +12.3     none      0          57%   3,749     R38: release 1.3 from 91c877c, base sums equal
t24   top    5   routed     +67.8     0           +14.4     none      0          78%   3,343     R38: release 1.3 from 91c877c, base sums equal
fx3   top    5   metal fix  +67.8     0           +14.4     none      0          78%   3,343     R38: fixed top equal to release/1.3.sha256
so30  slice  5   sign-off   +30.6     0           +12.3     none      0          57%   3,749     R38: SIGNOFF PASS, 27 passed (lock n/a)
so31  top    5   sign-off   +66.2     0           +14.4     none      0          78%   3,343     R38: SIGNOFF PASS, 29 passed (lock n/a)
bl1   both   5   baseline   n/a       n/a         +14.4     n/a       n/a        n/a   n/a       R39: clock arrival by group, hold cells by class
trb   top    5   glob. rt.  +72.8     0           +11.1     none      n/a        n/a   n/a       R40: r13, release 1.3 read through the trial stage
tr0   top    5   glob. rt.  +52.1     0           +10.3     none      n/a        n/a   n/a       R40: control, release 1.3 tree on revision 4
tr1   top    5   glob. rt.  +2.4      0           +4.8      none      n/a        n/a   n/a       R40: probe, mux at the pin, latency +80 ps
tr2   top    5   glob. rt.  +56.6     0           -3.5      none      n/a        n/a   n/a       R40: P2 P4 P5, hold short after 3,812 cells
tr3   top    5   glob. rt.  +50.3     0           +11.7     none      n/a        n/a   n/a       R40: P4 P5, 2,702 hold cells, chosen
tr4   top    5   glob. rt.  +30.5     0           +10.3     none      n/a        n/a   n/a       R40: P4 P5 hold on global routes, 2,628 cells
tr5   top    5   glob. rt.  +41.6     0           +10.4     none      n/a        n/a   n/a       R40: P5 hold on global routes, 3,003 cells
tr6   top    5   glob. rt.  -38.8     n/a         +10.9     none      n/a        n/a   n/a       R40: t3 with P4 at 10 ps, setup missed
so32  both   5   function   n/a       n/a         n/a       n/a       n/a        n/a   n/a       R41: make signoff of 57b5159, 6 of 6 steps
b21   slice  5   routed     +35.1     0           +11.6     none      0          57%   3,704     R42: S1 and S2, 474 hold cells
so33  slice  5   sign-off   +38.2     0           +11.6     none      0          57%   3,704     R42: SIGNOFF PASS, 29 passed, not adopted
tr7   top    5   glob. rt.  +50.3     0           +11.7     none      n/a        n/a   n/a       R42: t3r, t3 again, equal to R40
tr8   top    5   glob. rt.  +11.1     0           -21.8     none      n/a        n/a   n/a       R42: t3x, new slice views, 1,206 more cells
tr9   top    5   glob. rt.  +15.7     0           -6.9      none      n/a        n/a   n/a       R42: t3n, new views and placement
tr10  top    5   glob. rt.  +4.6      0           +8.7      none      n/a        n/a   n/a       R42: t3n0, t3n without the setup guard
t25   top    5   glob. rt.  +37.2     0           -20.9     none      n/a        n/a   n/a       R43: guard 31 ps, hold unrepaired, stopped
t26   top    5   routed     +93.7     0           +11.5     none      0          79%   3,316     R43: P4 P5 P6 on the 1.2 slice, 2,636 hold cells
so34  slice  5   sign-off   +30.6     0           +12.3     none      0          57%   3,749     R43: release 1.2 slice, SIGNOFF PASS, 28 passed
so35  top    5   sign-off   +102.6    0           +10.9     none      0          79%   3,316     R43: SIGNOFF FAIL, power 120.36 mW over 119.901
t27   top    5   routed     +44.8     0           +11.6     none      0          79%   n/a       R43: power sizing in the trim, 120.22 mW
t28   top    5   routed     +93.4     0           +11.7     none      0          79%   n/a       R43: without P4, 120.18 mW
t29   top    5   routed     +56.8     0           +11.7     none      0          79%   n/a       R44: first mends, with P4, 371 clock buffers
tr11  top    5   tree       +46.6     0           +10.4     n/a       n/a        n/a   n/a       R44: tree stage without P4, 267 clock buffers
t30   top    5   routed     +42.0     0           +11.7     none      0          79%   n/a       R44: without P4, 31.083 mW at Liberty slices
t31   top    5   routed     +41.6     0           +11.8     none      0          79%   3,186     R44: thresholds mended, 1,839 hold cells
so36  slice  5   sign-off   +30.6     0           +12.3     none      0          57%   3,749     R44: release 1.2 slice, SIGNOFF PASS, 28 passed
so37  top    5   sign-off   +41.6     0           +11.3     none      0          79%   3,186     R44: SIGNOFF PASS, 29 passed, 119.8 mW, recorded
so38  both   5   sign-off   +41.6     0           +11.3     none      0          79%   3,186     R45: make signoff of 5102728, 17 of 17, sums equal
rl5   both   5   release    +41.6     0           +11.3     none      0          n/a   n/a       R45: --release on R45's layouts
t32   top    5   routed     +41.6     0           +12.2     none      0          79%   3,194     R46: AHB core reset mended, 119.96 mW
so39  slice  5   sign-off   +30.6     0           +12.3     none      0          57%   3,749     R46: FAIL, mutants, RTL changed during the run
so40  top    5   sign-off   +43.2     0           +11.2     none      0          79%   3,194     R46: FAIL, power 119.96 mW over 119.901
tr12  top    5   tree       +46.5     0           +10.0     n/a       n/a        n/a   n/a       R46: clone, gate copies, tree unchanged
tr13  top    5   tree       +48.4     0           +10.5     n/a       n/a        n/a   n/a       R46: sizes, BUFx4 to BUFx12, clock 1.86 mW est.
t33   top    5   routed     +89.4     0           +10.6     none      0          79%   3,171     R46: sized clock tree, 1,570 hold cells
so41  slice  5   sign-off   +30.6     0           +12.3     none      0          57%   3,749     R46: release 1.2 slice, SIGNOFF PASS, recorded
so42  top    5   sign-off   +89.4     0           +11.1     none      0          79%   3,171     R46: SIGNOFF PASS, 29 passed, 119.66 mW, recorded
so43  both   5   sign-off   +89.4     0           +11.1     none      0          79%   3,171     R47: make signoff of d28e732, 17 of 17, sums equal
rl6   both   5   release    +89.4     0           +11.1     none      0          n/a   n/a       R47: --release on R47's layouts
====  =====  ==  =========  ========  ==========  ========  ========  =========  ====  ========  ==============================================
