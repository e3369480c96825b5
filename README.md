# Lescar-RNEQ

Lescar-RNEQ is the recurrent neural equalizer of one lane of an eight-lane
400G PAM4 optical module DSP, in the ASAP7 kit at a 1.0 GHz core clock. It
takes 32 six-bit samples a cycle, equalizes them in four hardened slice
partitions, each running a quantized three-unit recurrent network unrolled
over its window, and presents 32 PAM4 decisions a cycle. A snapshot path
and an on-chip trainer fine-tune the weights in the field, an AHB-Lite port
loads them offline, and full scan, March C- memory BIST and an IEEE 1149.1
TAP give production test. The block holds 112,205 placed cells, without
fill, decaps, taps and spare cells, 1,526 spare cells in metal-fixable
groups, and twelve 256 x 64 SRAMs, at a warm-up depth of five steps. A
4-bit revision, read in IDCODE and CONFIG, can be changed in the metal
layers alone.

Release 1.5 (revision 5) is the signed-off release: the top laid out anew
on the release 1.2 slice, with the AHB slave taking a core reset of any
length and a clock tree sized by load. Releases 1.4 and 1.3 stay buildable
from their own commits.

![Routed top level: PLL keep-out (north-west), four slices, four top SRAMs (west), data path strip (south), with its signal wires](doc/images/rneq_top.png)

## Targets

The table gives the specification's targets against the measured results
of release 1.5, commit d28e732; later commits change documents, records
and the landing test of the mutant proofs only. Every figure comes from
run R46, whole sign-off runs of both levels with `--record` and the
project's own checks on the same layouts. R47, one `make signoff` on a
clean clone of d28e732 with an empty `build/` and HOME, rebuilt both
layouts equal to `release/1.5.sha256`, passed all 17 steps and left the
recorded figures as committed, and `signoff run --release` passed at both
levels on its layouts. The slice is that of release 1.2, by its sums. The
runs are recorded in [runs/](runs/runs.rst).

| Target (SS, 0.63 V, 100 C; hold also at FF) | Measured | Run |
|---|---|---|
| Setup and hold closed in all four modes | slice: setup +30.6 ps, hold +12.3 ps; top: setup +89.4 ps, hold +11.1 ps, each the worst over the four modes and three corners in sign-off's timing; flat across both levels +30.50 ps and +11.86 ps | R46 |
| Latency at most 2D + 27 cycles (33 at depth 3, 37 at depth 5, 31 at depth 2) | 35 at depth 5, the worst over all runs: 2D + 23 = 33 plus a gap of 2 cycles; 29 at depth 2, 27 plus its 2-cycle flush | R46, bench and warm-up depth test |
| Throughput 32 symbols per cycle | 32.0 | R46, workload run |
| SLVT at most 35% of cells | slice 2.4%, top 1.9% (placed layouts) | R46, floorplan check |
| Starting utilization 54% in slices | 53.9% at the start, 54.3% with the spares, 57% routed | R02, R44 |
| Channels between partitions at most 10 um | 9.792 um | R46, floorplan check |
| Static IR drop at most 3% per rail at 1.25 times peak load (0.4% slice and 2.0% top at the peak load) | at the peak load (the workload's capture window): slice 0.20%, top 1.70%; 2.4% on VSS in all scaled to 1.25 times; 1.71% with one VSS bump removed | R46, R18 |
| Die area at most 9,184 um2 (slice) and 54,967 um2 (top) | 9,183.8 um2 and 54,966 um2 | R46, goals |
| 16 scan chains, longest within 10% of shortest | 16 chains of 1,357 or 1,358 registers, 21,719 in all, spares outside | R46, test note |
| About 118,000 cells | 112,205 placed cells (top 19,541 and four slices of 23,166), and 1,526 spare cells apart (294 and 4 x 308) | R46 |

Power at the capture window is 119.7 mW (release 1.3: 119.9 mW, release
1.4: 119.8 mW).

## Status

Closed, with SIGNOFF PASS at both levels in R46 and again in the clean
run R47 (slice 28 checks passed, top 29 passed with the slice's verdict,
every goal of the configuration held), and `signoff run --release` at
both levels (R47): the layouts of release 1.5, their sums in
`release/1.5.sha256`, and the figures in `runs/signoff.csv`. The goals
hold the block to release 1.3's worst path (setup at least +30.62 ps),
the 10 ps hold margin, release 1.3's power (119.901 mW) and its exceptions
(39, 4,600 excepted endpoints). The own checks pass on the same layouts:
floorplan and spare rules, scan shift through all 16 chains, four-state
reset, TAP-driven BIST, CMD_REFUSED with revision 5, flat timing, the test
note's tables, the hand-off with its read-back, the hand-off views equal
to release 1.3's at both levels, and the drop with one bump removed. The
testbench's 12 runs pass, with coverage of 97.11% of lines and 94.27% of
branches, mutants 30 of 30 at both levels and 19 of 20 control mutants
(17 of 20 over the slice's own modules).

The mends of the RTL since release 1.3, each with a landing test that
fails on the RTL before it:

- Revision 5 (R46): the AHB slave takes the core reset through a pair of
  `hclk` flops that it clears at once, ahead of the two-flop synchronizer,
  so a write that the slave holds when a core reset falls and rises
  between two `hclk` edges ends with ERROR and is not carried out after
  the reset (`tests/ahb_core_reset.sh`, 100 short `rst_n` pulses a seed,
  and two pulses in the bench's resets run). The slave serves again from
  the sixth `hclk` edge after the core reset ends.
- Revision 4 (R44): the build's depth is set by the define
  `RNEQ_WARMUP_STEPS`, which gives the default of `WARMUP_STEPS` in both
  `rneq_top` and `rneq_slice`, because a hardened block takes no parameter
  override; `rneq_top` stops a simulation whose own parameter alone
  differs (`tests/warmup_depth.sh`, the bench at depth 2).
- Revision 4: BIST_STATUS done crosses into `tck` alone, and the fail
  flags load while the delayed done is low (`tests/bist_status.sh`,
  crossing bits late at random).
- Revision 4: the east output registers, and the thresholds that the
  slicer reads in the cycle before them, reset at one edge from the
  slicer's own copy of the core reset (`tests/output_reset.sh`, reset
  samplers late at random).

Open points that no check fails:

- P4, the early `rx_data` leaves of the clock plan, is left out of the
  top: the tree builder turns its pin latencies into skew targets for
  every clock, and its tree took 371 buffers instead of 267 (R44).
- The hold trim keeps the top's hold cells on paths into memories, whose
  50 ps hold comes from a typical-only model (finding K-4), and the 1.5 ps
  gap to sign-off was checked at the worst endpoints only (finding L-10).
- The fault tests of revision 4 model a late sample by one clock edge
  only, and the output test skews no register before the slicer other
  than the slices' reset register. They and `tests/ahb_core_reset.sh` run
  in the simulator of the landing tests; sign-off's bench runs the main
  bench, whose resets run holds two short `rst_n` pulses of its own. The
  short-pulse tests model the slave's flops as ideal, so a capture of the
  fall one edge late is not simulated.
- In the top of R46 the trim stage's power sizing changed no cell (the
  repair reported a tree with skew on purpose and gave no slack back), so
  the top keeps +89 ps of setup and its leakage is 0.045 mW above R44's.
  The cause was not pursued, since the block is within the power bound.
- The flow's timing agrees with sign-off's within 0.1 ps on the top's
  functional setup and hold at SS and within 0.4 ps on hold everywhere, but
  outputs timed against a reference pin read 6 to 70 ps below sign-off
  (`tdo` in shift the most), because the router times the reference pin
  early with reconvergence credit where sign-off times it late. Three
  attempts (scenes of their own, sign-off's extraction, numeric budgets)
  did not close this without a cost in the layout (R15, R23).
- In shift and capture the TAP ports count from the mean of `tck` over the
  muxed trees, about 360 ps after the TAP's branch, so their slack in those
  modes overstates the margin at the pins; the functional `tdo` slack is
  the margin.
- Sign-off counts slice mutants 101, 103 and 107 as survivors (17 of 20
  control mutants over the slice's own modules), since it does not read the
  project's proofs. The proofs of 101 and 103 are split into tasks whose
  joining is argued from the RTL and listed in the bench documentation
  (section 6), and the proof of 101 assumes `scan_en` low during training
  runs, since with `scan_en` high the trainer loads `read_data` in every
  cycle (shown by a failing control).
- The slice laid out with chains by clock leaf and the hold trim passed
  its own sign-off with 474 hold cells against 1,183, but on its views the
  top lost 39 ps of setup and gained 1,206 hold cells, so the release 1.2
  slice is kept (R42).

The scripts of release 1.3's metal-only fix (`flow/metal_fix.tcl`,
`flow/fixes/`, `flow/revision_flip.py`) and the equivalence proof of its
fixed top (`tests/release_equiv.mk`) stay in the tree outside the build of
the present sources and the landing tests; they run at commit 91c877c,
whose own make `make release-1.3` uses.

## Release 1.5

Release 1.5 (revision 5) is commit d28e732 of the main branch,
tagged `v1.5` where tags travel. It lays the top out anew from its sources
on the release 1.2 slice, as release 1.4 did; the slices stay as they are.
`make signoff` rebuilds it and checks it against `release/1.5.sha256`
(R47).

- The AHB slave's copy of the core reset is a pair of `hclk` flops that
  the core reset clears at once, ahead of the two-flop synchronizer, so a
  core reset of any length reaches the fabric, and `core_ready` still
  changes only on `hclk`. The slave serves from the sixth `hclk` edge after
  the second `clk` edge after `rst_n` rises (*Lescar-RNEQ interface*,
  section 6). The pair is in no scan chain and is bypassed in test mode.
- The first top of the mended sources came out at 119.96 mW, over the
  bound: placement had scattered a few registers of gated groups, and each
  got a BUFx12 leaf of its own. The top's tree now sizes its cells by load
  from BUFx4 to BUFx12: 1.48 mW of clock power against 1.71 and release
  1.4's 1.57 (R46).
- Top: 1,570 hold cells, 19,541 placed cells, 327 clock buffers, setup
  +89.4 ps, hold +11.1 ps, 119.7 mW (R46).
- Release 1.4's scan patterns do not fit (*Lescar-RNEQ test note*, section
  3.4). The hand-off views of both levels equal release 1.3's in their
  LEF, black box, pin table and pin-order file, so a chip takes release
  1.5 without a change to its floorplan.

## Release 1.4

Release 1.4 (revision 4) is commit 5102728 of the main branch, tagged
`v1.4` where tags travel, and `make signoff` at that commit rebuilds it and
checks it against `release/1.4.sha256` (R45). It lays the top out anew
from its sources on the release 1.2 slice; the slices stay as they are.

- Plan and trials (R39, R40; *Lescar-RNEQ floorplan*, sections 3.7.2 and
  3.7.3; review findings K-1 to K-11): chains ordered by clock leaf once
  the tree stands (P5), and a stage after the last hold repair that takes
  out surplus hold cells (P6, `flow/hold_trim.tcl`, findings L-1 to L-11),
  whose margin is the 10 ps margin plus the 1.5 ps gap to sign-off. The
  same stage gives setup slack beyond 40 ps back as smaller cells.
- Top: 1,839 hold cells against 3,445, 19,639 placed cells against 21,289,
  250 clock buffers, setup +41.6 ps, hold +11.3 ps, 119.8 mW (R44).
- A first candidate with P4 came out at 120.36 mW, and two attempts at
  120.22 and 120.18 mW (R43); with the mends and without P4 the block is
  at 119.8 mW (R44).
- The CMD_REFUSED register of release 1.3 is a register of the RTL and a
  scan flop; the BIST status and output reset registers of the mends are
  scanned too (*Lescar-RNEQ test note*, section 3.4). Release 1.3's scan
  patterns do not fit.
- The hand-off views of both levels equal release 1.3's in their LEF,
  black box, pin table and pin-order file (`make views-compare`, seen to
  fail on a moved pin).

## Release 1.3

Release 1.3 is commit 91c877c of the main branch, tagged `v1.3` where tags
travel, and `make release-1.3` rebuilds it from that commit. It is the
release 1.2 layout of both levels, rebuilt from commit
2f0ce74 and equal to the sums in `release/1.2.sha256`, with a metal-only
fix of the top; its own sums stand in `release/1.3.sha256`. Its figures
come from R36, the clean `make signoff` of that commit, and `signoff run
--release` passes at both levels with nothing open (R37). Against release
1.2 (R34) the slice is unchanged, and the top's setup (+66.2 ps), hold
(+14.4 ps), power (119.9 mW) and drop (1.71%) are unchanged to the
figures' last digit. The new register hangs on the core clock leaf
`clknet_leaf_31__05136_`, whose sinks grew from 37 to 38 and whose spread
grew from 2.0 to 2.4 ps at SS (2.1 to 2.5 ps at FF), the new flop arriving
last. The spares used and left in each group are given below.

| Group | Place (um) | Used | Left |
|---|---|---|---|
| 00 | 12, 11 | 5 (2 NAND2, 2 NOR2, OAI21) | 7 |
| 01 | 36, 11 | 9 (2 NAND2, 2 NOR2, 2 INV, AOI21, XOR2, OAI21) | 3 |
| 14 | 23, 42 | 9 (the flop, AO22, 2 NOR2, AOI21, 2 NAND2, INV, OAI21) | 3 |

The other 18 groups of the top and all groups of the slices are unused.
The new flop is in no scan chain (*Lescar-RNEQ test note*, section 3.4).

## Release 1.2

Release 1.2 is commit 2f0ce74 of the main branch, tagged `v1.2` where tags
travel. Its layouts come from R34, the clean `make signoff` of commit
2464679, whose layout and check scripts 2f0ce74 keeps unchanged, and
`signoff run --release` passes at both levels with nothing open. Against
release 1.1 (R32): slice setup -4.9 ps and hold +0.9 ps, top setup +19.6 ps
and hold +0.3 ps, power unchanged (22.16 and 119.9 mW), top drop 1.71% as
before and 1.722% with a bump removed (1.724%). Release 1.1 (commit
cc4a308, from R27) and release 1.0 (commit 868fcf3, from R20) remain.

`make handoff` writes `build/handoff/` with, for each level, the GDS, LEF,
Liberty at SS, TT and FF, the routed netlist, SPEF, a resolved SDC for each
of the four modes at SS and FF, a black-box Verilog module, the pin-order
file and a table of the placed pins, and at the top the integration notes,
the test note and `SHA256SUMS` (39 files in R27, R32 and R34). `make readback` reads the
set back as an integrator would.

## Building and testing

The flow needs the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD (pictures and the extraction of the ECO and final stages), KLayout
(the GDS merge), Verilator, SymbiYosys with Yices and ABC (the mutant proofs) and
Python 3 with NumPy and Tkinter (`tkinter`, Debian package `python3-tk`),
which the floorplan check imports to read the flow's Tcl settings. `make
slice` and `make top` build each level of the present sources from
synthesis to GDS and views into `build/`, and `make handoff` collects the
hand-off views of a layout. `make release-1.3` unpacks commit 91c877c from
the branch's git history into `build/release_1.3/tree`, whose own make
rebuilds the release 1.2 base and the fix and checks both against their
sums; `make release-1.3-signoff` runs that commit's whole `make signoff`
there (94 minutes on 8 threads in R38). `make release-equivalence` proves
release 1.3's fixed top against its RTL with the project's own
equivalence checker. `make baseline`, `baseline-power` and
`baseline-cells` measure a layout's clock arrival, hold cells, power and
placed cells, release 1.3's by default (`make baseline-1.5` reads the
present layouts), and `make trial-NAME` builds the
top's clock tree and global routes with the settings of
`flow/trials/NAME.tcl`. `make signoff` rebuilds release 1.3 against its
sums, lays out the top of the present sources on the release 1.2 slice,
checks both levels against `release/1.5.sha256`, runs the whole sign-off of
each level with `--record`, and then the project's own checks, the test
note's tables, the hand-off and its read-back, and the comparison of the
views with release 1.3's. The landing tests run with

    make test

which prints one line a step and closes with a count of passed and failed
steps.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | numbers, windows, weights, snapshot and trainer |
| [doc/interface.rst](doc/interface.rst) | ports, register map, competing requests, resets, test access |
| [doc/floorplan.rst](doc/floorplan.rst) | outlines, pin order, memories, power grid and clock trees of both levels |
| [doc/constraints.rst](doc/constraints.rst) | clocks, modes, port budgets, exceptions and known limits |
| [doc/scan.rst](doc/scan.rst) | scan chains of both levels and their shift test |
| [doc/test_note.rst](doc/test_note.rst) | TAP, chains, lockup latches, shift and BIST results for test engineering |
| [doc/checks.rst](doc/checks.rst) | reset and BIST simulations of the final netlists |
| [doc/flat_timing.rst](doc/flat_timing.rst) | timing across both levels |
| [doc/model.rst](doc/model.rst) | reference model, channel, training and error rates |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide, bumps, eight lanes and the views |
| [doc/handoff.rst](doc/handoff.rst) | hand-off files, their rebuild and read-back |
| [runs/runs.rst](runs/runs.rst) | table of implementation runs and their records |
