.. ===========================================================================
.. r19_mutants.rst: the six surviving control mutants
.. ===========================================================================

=============================
R19 Surviving control mutants
=============================

1 Runs
======

The mutants check was run again at both levels after the testbench changes
below, each in its own folder, and the bench check was run on its own at both
levels. The table gives the control figures before and after.

=======================  ==============================  ============================
Level                    Before (R11 and R12)            After (R19)
=======================  ==============================  ============================
slice, control mutants   80% (16 of 20)                  80% (16 of 20)
top, control mutants     90% (18 of 20)                  95% (19 of 20)
slice, all mutants       100% (30 of 30)                 100% (30 of 30)
top, all mutants         100% (30 of 30)                 100% (30 of 30)
=======================  ==============================  ============================

The runs behind the figures are listed below.

==========================================================================================  =========  ========
Command                                                                                     Result     Time
==========================================================================================  =========  ========
``signoff run signoff/rneq_slice.toml --only mutants --out build/signoff/mut_slice -j 4``   PASS       732 s
``signoff run signoff/rneq_top.toml --only mutants --out build/signoff/mut_top -j 4``       PASS       972 s
``signoff run signoff/rneq_slice.toml --only bench --out build/signoff/bench_slice -j 4``   15 of 15   224 s
``signoff run signoff/rneq_top.toml --only bench --out build/signoff/bench_top -j 4``       17 of 17   226 s
==========================================================================================  =========  ========

The last lines of the two mutants reports:

.. code-block:: text

   control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   survivor 93 (control): rtl/rneq_slice_weights.sv:80: '~rst_n' inverted, in the logic of u_weights.u_bank_gate.enable
   survivor 101 (control): rtl/rneq_slice_capture.sv:132: u_capture.read_q inverted in 'read_q & select_q', ...
   survivor 103 (control): rtl/rneq_slice_weights.sv:92: u_weights.write stuck at 1 in 'write && write_bank == b[0]', ...
   survivor 107 (control): rtl/rneq_slice_weights.sv:75: '~rst_n' stuck at 1 in 'write | ~rst_n', ...

   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 95 (control): rtl/rneq_trainer.sv:103: the case match for 'if (start) begin' inverted, in the logic of u_trainer.term

The tap run grew from 18 to 21 us of simulated time and the resets run stayed
at 5 us. Both bench runs took about twice their R12 wall time (51 s for all
twelve runs at the top against 22 s), because the two levels ran side by side
with the equivalence runs on a loaded machine. The runs that were not changed
slowed as much (datapath 5.1 s to 13.7 s).

2 Mutant caught
===============

Mutant 90 of the top holds the BIST write command of slice 0 at one, so its
two collars write the pattern bit at every cycle of a run. With a fault-free
memory this shows only in the run's first cycle, which writes at the address
where the run before ended. The tap run now takes a snapshot after the AHB
BIST run, which ended at index 255, starts another run, and cuts it with
``rst_n`` 20 cycles after its OKAY. Index 0 of every memory must then read
zero and index 255 its snapshot word. Under the mutant:

.. code-block:: text

   BENCH FAIL 17879000 ns: memory 4 index 255 holds 0000000000000000 after a run cut in up(w0), expected 8ba0365a9aa5369e
   BENCH FAIL 18011000 ns: memory 5 index 255 holds 0000000000000000 after a run cut in up(w0), expected 000000005fa549a1

3 Mutants left
==============

Each survivor was first simulated with the mutation written into a scratch
copy of the RTL. The draw applies a mutant to one bit of one instance, while
the scratch copies changed the whole source line in all four slices, so they
overstated mutants 90 and 103. The resets run now loads twice before
``rst_n``, which was aimed at mutant 103 as read from its source line. It
stays, because it checks that the reset clears the bank that the last load
wrote, but it catches none of the drawn mutants, which touch weight 15 of
bank 0 alone.

Mutant 95 of the top inverts the IDLE match of the trainer's state case in
the logic of ``term`` alone. Term is zero in every state but RUN, and on
entry to UPDATE, so the IDLE arm that clears it and the start that clears it
in UPDATE or LOAD change nothing. Equivalence checking of the trainer left it
undecided after 1500 s in two runs, the second with the clock gates read as
enables. An induction proof (``tb/rneq_trainer_term.sby``) shows that the mutant's next
value of ``term`` equals the frozen RTL's in every state reachable after
reset, which passes at depth 4 in 4 s. Its second task, with a mutant that
also clears ``term`` on start in RUN, fails at step 9.

Mutant 107 of the slice holds ``refresh`` at one, so the weight bank's clock
gate is always open. After a reset the copies then load every cycle the
value that they already hold. Equivalence checking of ``rneq_slice_weights``
left it undecided after 900 s in two runs, the second with the clock gate read
as an enable. An induction attempt with the gate modelled as a latch did not
close and was not kept, so the mutant stays a survivor, not proved.

Mutant 93 of the slice inverts ``~rst_n`` in the same gate's enable. The bank
is then cleared only from the second edge of a reset at the slice's pin.
Equivalence checking of ``rneq_slice_weights`` names the gate's enable as the
point that differs, which alone does not show an output change. By reading,
a reset of a single edge at the pin leaves the bank as it was, and at the top
only the reset bypass of test mode can give such a reset. The tap run holds
``rst_n`` for three ``tck`` edges there, because the slices reset one edge
after the slicer, and after a single edge the slicer would sample the slices'
unreset last stage. That reason is from reading the RTL and was not
simulated.

Mutant 103 of the slice ignores the write strobe for weight 15 of bank 0
alone. The load bus rests at that weight without a write only when ``rst_n``
cuts a load into bank 0 there. The reset leaves every other weight of bank 0
at zero, so the states stay zero and no decision changes, and the next load
into bank 0 rewrites weight 15. This is from reading the RTL. Equivalence
checking of ``rneq_slice_weights`` finds register bits that load other values,
which shows the proof script failing on a mutant that does change its module:

.. code-block:: text

   slice103: NOT EQUIVALENT, at the points listed above

Mutant 101 of the slice inverts ``read_q`` in memory B's enable, so memory B
is read in every idle cycle that selects it and not in the read cycle. A read
then returns the word of the last idle cycle. The top holds MEM_ADDR for the
whole AHB read, and the trainer selects memory B at the fetched index in the
windows before its fetch, so every read returns the right word. This is from
reading the RTL. No proof was run, because the mutant changes the memory's
pins, which equivalence checking compares as they are.

4 Other checks
==============

Gate-level simulation, which repeats every run on both netlists from four
starts, passed at both levels with the changed runs. The table gives the
runs.

==============================================================================================  ========  ======
Command                                                                                         Result    Time
==============================================================================================  ========  ======
``signoff run signoff/rneq_slice.toml --only gatesim --out build/signoff/gates_slice -j 4``     24 of 24  722 s
``signoff run signoff/rneq_top.toml --only gatesim --out build/signoff/gates_top -j 4``         24 of 24  604 s
==============================================================================================  ========  ======

The OR-write BIST check of the testbench README was not run again.

5 Later results
===============

After this run the four survivors of the slice were settled as the bench
documentation (section 5) describes. The tap run catches mutant 93 with a
test-mode reset of a single ``tck`` edge. Mutants 107, 101 and 103 are
proved unable to change a port of the top by induction runs in
``make mutant-proofs``, each with negative controls that fail: 107 on the
weight module alone, 101 in two halves split at the slice's capture port,
and 103 in parts under the weight bus rules that the top keeps. The
readings of the RTL in section 3 are superseded by these proofs. Sign-off's
own count stays at 17 of 20, since its check does not read the proofs.
