# Lescar-RNEQ

Lescar-RNEQ is the recurrent neural equalizer of one lane of an eight-lane
400G PAM4 optical module DSP, in the ASAP7 kit at a 1.0 GHz core clock. It
takes 32 six-bit samples a cycle, equalizes them in four hardened slice
partitions, each running a quantized three-unit recurrent network unrolled
over its window, and presents 32 PAM4 decisions a cycle. A snapshot path
and an on-chip trainer fine-tune the weights in the field, an AHB-Lite port
loads them offline, and full scan, March C- memory BIST and an IEEE 1149.1
TAP give production test. The block holds 113,953 placed cells, without
fill, decaps, taps and spare cells, 1,503 spare cells in metal-fixable
groups, and twelve 256 x 64 SRAMs, at a warm-up depth of five steps. A
4-bit revision, read in IDCODE and CONFIG, can be changed in the metal
layers alone. Release 1.3 is the release 1.2 layout with one such change:
STATUS bit 12 (CMD_REFUSED), built from 23 spare cells of the top, and
revision 3. It is the signed-off release, built from its own commit.

The present sources carry revision 4 for release 1.4, whose top is laid
out anew on the release 1.2 slice with chains ordered by clock leaf and a
stage that removes surplus hold cells. Its candidate meets setup (+102.6
ps) and hold (+10.9 ps) at sign-off with 2,636 hold cells in the top
against 3,445, but its power at the capture window, 120.36 mW, exceeds
release 1.3's 119.901 mW, and two further attempts reached 120.22 and
120.18 mW (R43). Release 1.4 is therefore not made; release 1.3 stays the
signed-off release. A slice laid out with the same measures passed its own
sign-off with 474 hold cells against 1,183, but the top lost setup and
gained hold cells on its views, so it was not adopted (R42).

![Routed top level: PLL keep-out (north-west), four slices, four top SRAMs (west), data path strip (south), with its signal wires](doc/images/rneq_top.png)

## Targets

The table gives the specification's targets against the measured results
of release 1.3, commit 91c877c. Every figure comes from run R36, one `make
signoff` on a clean clone of that commit with an empty `build/`, and its
whole sign-off runs of both levels; `signoff run --release` passed at both
levels on the same layouts (R37). That run rebuilt the release 1.2 layouts
from their commit, found them equal to their committed sums, and fixed the
top in the metal layers, so the slice is that of release 1.2 and its
figures equal R34's. R38 rebuilt and signed off release 1.3 again from its
commit, from the present tree's `make release-1.3-signoff`: the layouts
matched the committed sums and all 17 steps passed, so its figures are
R36's. The runs are recorded in [runs/](runs/runs.rst).

| Target (SS, 0.63 V, 100 C; hold also at FF) | Measured | Run |
|---|---|---|
| Setup and hold closed in all four modes | slice: setup +30.6 ps, hold +12.3 ps; top: setup +66.2 ps, hold +14.4 ps, each the worst over the four modes and three corners in sign-off's timing; flat across both levels +30.5 ps and +12.3 ps | R36 |
| Latency at most 33 cycles at depth 3, plus 2 per added step | 35 worst over all runs at depth 5, so 32 at the planned depth | R36, bench |
| Throughput 32 symbols per cycle | 32.0 | R36, workload run |
| SLVT at most 35% of cells | slice 2.4%, top 2.0% | R36, floorplan check |
| Starting utilization 54% in slices | 53.9% at the start, 54.3% with the spares, 57% routed | R02, R36 |
| Channels between partitions at most 10 um | 9.792 um | R36, floorplan check |
| Static IR drop at most 3% per rail at 1.25 times peak load (0.4% slice and 2.0% top at the peak load) | at the peak load (the workload's capture window): slice 0.20%, top 1.71%; 2.4% scaled to 1.25 times; 1.72% with one VSS bump removed | R36, R18 |
| Die area at most 9,184 um2 (slice) and 54,967 um2 (top) | 9,183.8 um2 and 54,966 um2 | R36, goals |
| 16 scan chains, longest within 10% of shortest | 16 chains of 1,358 registers each, spares and the new CMD_REFUSED register outside | R36, test note |
| About 118,000 cells | 113,953 placed cells (top 21,289 and four slices of 23,166), and 1,503 spare cells apart (271 and 4 x 308) | R36 |

## Status

Release 1.3 is signed off at its targets at both levels, from its own
commit. The layout of the present sources (release 1.4's candidate) is
not signed off: the top misses the power bound (R43). `make signoff` on
this commit now lays out and signs off release 1.4 and ends failed on that
goal and on the missing `release/1.4.sha256`; it has not been run whole.
The paragraph below describes the `make signoff` of the previous commit,
which builds release 1.3 from commit 91c877c with that commit's RTL
(revision 3), scripts and sign-off configuration, and runs that commit's
whole sign-off on it (R38: 17 of 17 steps, SIGNOFF PASS at both levels),
the project's equivalence proof of its fixed top, its test note tables, and
its clock, hold, power and cell baseline; on the present sources it runs
sign-off's function checks (design, bench, coverage and mutants), which
need no layout. Sign-off's netlist simulation of revision 4 waits for the
release 1.4 layout. R41 ran it on a clean clone of commit 57b5159, whose
later commits change documents and records only: 6 of 6 steps passed in
102 minutes on 8 threads.

The present sources differ from release 1.3 in the revision, raised to 4
(CONFIG 0x45, IDCODE 0x4A5C0001) because release 1.4 gets new base layers
and release 1.3's scan patterns will not fit its chains (review finding
V-1). The testbench's 12 runs pass on it, coverage is 96.83% of lines and
94.00% of branches as in release 1.3, mutants 30 of 30 and 19 of 20
control mutants; the same bench fails every run on the revision 3 RTL.

For release 1.3, in the clean run R36 and again in R38, the whole
sign-off ends in SIGNOFF PASS for the slice (27 checks passed) and for the
fixed top (29 checks passed, the slice's verdict and the frozen check
against the release 1.2 layout included), with nothing pending. Those
trees lay outside the project's folder, where the lock check has nothing
to compare and is not applicable; the release runs of R37 ran it on the
same layouts. All 17 steps of that commit's `make signoff` passed: the release 1.2 base rebuilt from its commit and
equal to its sums, the top's fix with no router marker or wiring fault, the
drop with one VSS bump removed, the floorplan, scan and spare-cell check and
its negative case, the scan shift through all 16 chains, the four-state
reset, the TAP-driven BIST and the CMD_REFUSED run (with the IDCODE and
CONFIG reads of revision 3) on the final netlists, flat timing, the clock
leaf of the new register, the test note's tables, the hand-off with its
read-back, the frozen checks of the fixes with their moved-cell copies, and
the release 1.3 layout sums. The testbench's 12 runs pass. Mutants: 30 of
30 at both levels, 19 of 20 control mutants over the whole design and 17 of
20 over the slice's own modules.

Release 1.3 adds STATUS bit 12, CMD_REFUSED, set by a COMMAND write that the
core refuses and cleared by one that it accepts (*Lescar-RNEQ interface*,
section 3), and raises the revision to 3, in the metal layers of the top
alone (R35, R36; *Lescar-RNEQ hand-off set*, section 7.4). The fix takes 23
spare cells of groups 00, 01 and 14, taps 19 nets of the released top
without rerouting them, and changes the masks V1 to M4 only: 48 nets and
552 um of wire. Sign-off's equivalence and RTL checks prove the fixed top
against that release's RTL, and its frozen check holds it to the release 1.2
layout in the base layers, the pins, the outline and M5 to M9.

Release 1.2 adds spare-cell groups to both levels (22 in the slice, 21 in
the top, each within 20 um of every row point) and a metal-programmable
revision, and rehearses a metal-only fix with the sign-off frozen check
(R33, R34; *Lescar-RNEQ floorplan*, section 4, and *Lescar-RNEQ hand-off
set*, section 7). The flow now also judges the slew of the scan enable's
tree, which is held by case analysis in every mode (R33).

The RTL is frozen at commit 35eb212 (release 1.4: revision 4 for the new
base layers, finding V-1), after 11c1fa0 (release 1.3: CMD_REFUSED and
revision 3, for the request that a refused command must leave a sticky
status bit) and a162bee (release 1.2: the metal-programmable revision). A
later RTL change must cite a report, a review finding or a failing test.

Since release 1.0 this build changed, with a run record for each:

- the top's scan regions follow x alone, so the west region is stitched in
  full-height stripes whose chains start and end next to their pins; the
  first head flops stand 44 to 113 um from their `scan_in` pins (121 to 180
  before) and the chain wire counts the pin legs (R22, review finding C-4);
- the ECO and final stages have OpenROAD extract a DEF of the block, which
  reproduces sign-off's parasitics net for net; the router's own extraction
  read the median net 16% heavier (R23);
- port budgets as a plain number were tried and withdrawn, because the
  numbers went stale as parasitics changed and doubled the top's hold
  repair in a clean build (R23, R24);
- the tap run resets in test mode for a single `tck` edge with both banks
  loaded, which catches slice mutant 93, and slice mutant 107 is proved
  unobservable by k-induction (`make mutant-proofs`, in the landing tests);
- `make signoff` runs the drop with one VSS bump removed (R25);
- slice mutants 101 and 103 are proved unable to change a port of the
  top: 101 in two halves split at the slice's capture port by a read rule
  that the top is proved to keep, and 103 in parts under the weight bus
  rules that the top is proved to keep, with the slicer proved to ignore
  the soft values of empty cycles (`make mutant-proofs`, 26 tasks with
  their negative controls);
- the steps of those proofs about the top are checked by tool: net checks
  on the elaborated top show that the slices share `clk` and `rst_n`, that
  only the slicer reads `soft_data` and that the slice words reach only the
  capture control's `read_data`, and pair proofs show that the register
  file and the trainer ignore `read_data` without `read_valid` and that the
  BIST collar gives the same fail bit for the same compare words (40 tasks
  in all);
- scan stitching follows buffers from a head lockup to its slice pin, which
  a trial build needed, and gives the same layouts as before (R31, R32).

Open points that no check fails:

- Release 1.4's top misses its power bound by 0.28 mW at best (120.18
  against 119.901 mW, R43): its clock tree has 37 more buffers than release
  1.3's, and setup repair on global routes added about 700 buffers against
  hold padding that the trim stage later removed. Removing those buffers
  was not tried. The clean `make signoff` and `signoff run --release` of
  release 1.4 were not run.
- The hold trim keeps the 934 top hold cells on paths into memories, whose
  50 ps hold comes from a typical-only model (finding K-4), and the 1.5 ps
  gap to sign-off was checked at the worst endpoints only (finding L-10).
- The CMD_REFUSED register of release 1.3 and its 22 gates are in no scan
  chain, so scan patterns do not cover them; the testbench and the
  gate-level CMD_REFUSED run on the final netlist do (*Lescar-RNEQ test
  note*, section 3.4).
- At two of the 19 nets that the fix taps, the router entered an old pin
  at a new point and redrew a stub of the old wire (0.29 um of `_00638_`,
  0.68 um of `_04254_`, both on M2 and M3); every other tapped net keeps
  its wire whole (R35, fix report).
- The fix could not tap the register file's word decode, which runs on M5
  to M7, and rebuilt it from the address registers at about ten more
  gates; only one core clock leaf near the register file had its wire on
  M4 and below (*Lescar-RNEQ floorplan*, section 4.5).

- The flow's timing agrees with sign-off's within 0.1 ps on the top's
  functional setup and hold at SS and within 0.4 ps on hold everywhere, but
  outputs timed against a reference pin read 6 to 70 ps below sign-off
  (`tdo` in shift the most), because the router times the reference pin
  early with reconvergence credit where sign-off times it late. Three
  attempts (scenes of their own, sign-off's extraction, numeric budgets)
  did not close this without a cost in the layout (R15, R23).
- In shift and capture the TAP ports count from the mean of `tck` over the
  muxed trees, about 360 ps after the TAP's branch, so their slack in those
  modes overstates the margin at the pins; the functional `tdo` slack
  (+105.4 ps) is the margin.
- Hold padding remains the largest class of added cells in release 1.3's
  top: 3,445 of its 21,560 placed cells, and 1,183 in each slice (R39).
  1,237 of the top's pad `rx_data` and `rx_valid`, 1,035 pad scan paths,
  on links between registers of different clock leaves (review finding
  K-1), and the rest
  pad other ports, memory inputs and register paths. The tree and route
  stages pad on different estimates, so the endpoints keep a median of
  31 ps above the 10 ps margin at FF, and by R39's estimate about half of
  the top's cells could go. The release 1.4 plan addresses this (R40).
  Three earlier changes were tried and withdrawn. A setup repair on
  global routes cut to failing paths took out only 166 hold buffers and
  cost 26 ps of setup (R29). A routed hold repair without slack in hand
  took 399 cells out of each slice, but the top's setup repair on global
  routes then took another path through the changed slice views and grew
  the top by 2,989 cells for 22 ps less setup (R30). Hold repair with the
  kit's delay cells took 1,163 cells out of the whole design, but cost the
  top 44 ps of setup on the padded `scan_in` paths (R31). A chain order by
  clock leaf was tried through global routing in R40 and takes most cells
  off the scan paths, and the trim stage of release 1.4's candidate takes
  the top to 2,636 hold cells (R43); a planned window bus was not tried.
- Sign-off counts slice mutants 101, 103 and 107 as survivors (17 of 20
  control mutants over the slice's own modules), since it does not read the
  project's proofs. The proofs of 101 and 103 are split into tasks whose
  joining is argued from the RTL and listed in the bench documentation
  (section 5), and the proof of 101 assumes `scan_en` low during training
  runs, since with `scan_en` high the trainer loads `read_data` in every
  cycle (shown by a failing control).

## Release 1.4, second part

- The slice with chains by leaf (S1) and the hold trim (S2), reviewed as
  findings L-1 to L-11: 474 hold cells against 1,183, setup +38.2 ps, hold
  +11.55 ps, 22.149 mW, SIGNOFF PASS; not adopted, because on its views the
  top's trial lost 39 ps of setup and gained 1,206 hold cells on t3's own
  placement (R42).
- The top on the release 1.2 slice with P4, P5 and the trim (`flow/hold_trim.tcl`):
  3,144 of 5,780 hold cells removed and 5 put back, setup +102.6 ps, hold
  +10.9 ps, 21,292 placed cells, flat timing +30.50 and +11.33 ps, all own
  checks passed, hand-off views equal to release 1.3's (`make
  views-compare`); power 120.36 mW over its bound (R43).
- Spare cells are locked after legalization and their rules pass on the
  final layouts (`make check-floorplan-final`); the test note is traced in
  the final netlists, with CMD_REFUSED in chain 0 (1,359 flops).

## Release 1.4, first part

Release 1.4 will lay the top out anew to recover what its core clock tree
costs in hold padding and margin; the slices stay as they are. This part
measured, planned, reviewed and tried, and no routed layout or release is
made here.

- Baseline (R39, on R38's layouts): the core clock reaches the top's
  registers at 420 to 468 ps at SS (mean 439 ps ungated, 446 ps behind the
  31 clock gates), the slice pins at 235 ps, and the slice registers at 433
  ps through their own 198 ps of insertion, which sets the tree's depth.
  Gated and ungated registers agree within 7 ps on average. Power at the
  capture window: top 119.9 mW, of which 0.61 mW in hold buffers and 0.91
  mW in setup buffers; slice 22.16 mW, 0.25 and 0.29 mW (R38).
- Plan (*Lescar-RNEQ floorplan*, section 3.7.2), reviewed before any
  trial with eleven findings (K-1 to K-11), two of them high, both on the
  removal of surplus hold cells, which the plan then changed.
- Trials (R40, through global routing, beside release 1.3 read through
  the same stage): the chain order by clock leaf takes the scan cells from
  722 to 250 and the chain wire down by a quarter; early leaves for the
  `rx_data` registers gain little; larger trunk buffers and a mux at the
  pin were worse and are dropped. The chosen trial holds 2,702 hold cells
  at global routing against 2,882, with setup at +50.3 ps against +72.8 ps
  and less congestion. With the planned removal stage the routed top is
  expected to hold 1,500 to 1,900 hold cells against 3,445, with top setup
  of +35 to +55 ps and hold at the 10 ps margin (R40, section 4).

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
placed cells, release 1.3's by default, and `make trial-NAME` builds the
top's clock tree and global routes with the settings of
`flow/trials/NAME.tcl`. `make signoff` runs release 1.3's sign-off, its
equivalence proof, test note tables and baseline, and the function checks
of the present sources. The landing tests run with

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
