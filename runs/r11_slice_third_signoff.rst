.. ===========================================================================
.. r11_slice_third_signoff.rst: third whole sign-off run of the slice
.. ===========================================================================

=====================================
R11 Third whole sign-off of the slice
=====================================

1 Run
=====

``signoff run signoff/rneq_slice.toml -j 8 --record`` ran on the slice of
R10 (b6), with the testbench's new ``datapath`` run, in 17 minutes. It
ended in SIGNOFF PASS, with 27 checks passed and 7 not applicable. The
table compares it with R07.

========================  ===================  =====================
Check                     R07                  R11
========================  ===================  =====================
mutants, all              73.3% (22 of 30)     100% (30 of 30)
mutants, control          70% (14 of 20)       80% (16 of 20)
coverage, lines           100%                 100%
coverage, branches        100%                 100%
gatesim                   22 of 22             24 of 24
setup, hold slack         +31.3, +11.7 ps      +42.1, +10.4 ps
clock slew at TT          n/a                  32.2 ps
IR drop                   0.20%                0.20% (1.26 mV)
power at the workload     16.34 mW             16.34 mW
========================  ===================  =====================

The setup slack moved with the memories' own clock leaf buffers, which
change the tree around the two memories. The last lines of the report:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1038 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rneq_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

2 Mutants left
==============

The four control mutants that survive (93, 101, 103 and 107 of the draw)
look unobservable at the ports, by reading the RTL, not by proof. Mutants 93 and 107 keep the weight bank's clock
gate open, which costs power and changes no value. Mutant 103 needs the
top to change the weight bus in the cycle after the last write of a load,
which the top never does. Mutant 101 matters only when memory B is enabled
while the snapshot index is held. The frozen, antenna, rebuilt, goals and
faults checks have nothing to judge in this configuration.
