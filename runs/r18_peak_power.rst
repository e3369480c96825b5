.. ===========================================================================
.. r18_peak_power.rst: power and drop at the peak load
.. ===========================================================================

=====================================
R18 Power and drop at the peak load
=====================================

1 Cause
=======

The IR target holds at 1.25 times peak load, which the specification
defines as full-rate equalization while capturing. The power check read the
activity of the whole workload run, 1,200 words of which 256 are captured,
so the power and drop figures were an average below the peak.

2 Change
========

The workload run prints ``FIGURE capture_start_ns`` when the snapshot
command has been written and ``FIGURE capture_end_ns`` 256 words later, and
both levels' ``[power]`` sections take the activity between the two. The
stream runs without gaps over that window, so every cycle carries a word
while the memories capture.

3 Result
========

The slice was rerun with ``signoff run --only power,ir`` on its layout of
R10 (b6). The window is 255 ns (1,703 to 1,958 ns of the run).

==========================  ===========================  ===========================
Figure                      Whole workload (R11)         Capture window
==========================  ===========================  ===========================
slice power                 16.34 mW                     22.06 mW
of it switching             1.00 mW                      3.70 mW
of it combinational         0.27 mW                      3.93 mW
of it in the memories       11.64 mW                     11.64 mW
slice static drop           0.20% (1.26 mV)              0.20% (1.26 mV)
==========================  ===========================  ===========================

The slice's worst drop did not move to the microvolt. The memories' power,
which their views state as a constant, is the same in both windows, and
where the worst node lies was not read. On the clean rebuild of R20 both levels were taken over the same window.

==========================  ===========================  ===========================
Figure                      Whole workload (R12, top)    Capture window (R20, top)
==========================  ===========================  ===========================
top power                   92.8 mW                      120.3 mW
of it in slices, memories   88.6 mW                      111.9 mW
top static drop, VSS        1.60%                        1.72% (10.8 mV)
top static drop, VDD        1.25%                        1.28% (8.05 mV)
slice power, drop           16.34 mW, 0.20% (R11)        22.16 mW, 0.20%
==========================  ===========================  ===========================

The top's drop stays below its share of 2.0% at the peak load. The static
analysis is linear in the currents, so 1.25 times the peak load scales the
drops to 2.15% at the top and 0.25% in the slice, 2.4% on VSS in all,
against the target of 3%. That figure is computed from the two runs, not
run at the scaled load, and the drop with one bump removed was not rerun on
this layout.
