# Lescar-RNEQ

Lescar-RNEQ is the recurrent neural equalizer of one lane of an eight-lane
400G PAM4 optical module DSP, in the ASAP7 kit at a 1.0 GHz core clock. It
takes 32 six-bit samples a cycle, equalizes them in four hardened slice
partitions, each running a quantized three-unit recurrent network unrolled
over its window, and presents 32 PAM4 decisions a cycle. A snapshot path
and an on-chip trainer fine-tune the weights in the field, an AHB-Lite port
loads them offline, and full scan, March C- memory BIST and an IEEE 1149.1
TAP give production test. The block holds 115,392 placed cells, without
fill, decaps and taps, and twelve 256 x 64 SRAMs, at a warm-up depth of
five steps.

![Routed top level: PLL keep-out (north-west), four slices, four top SRAMs (west), data path strip (south), with its signal wires](doc/images/rneq_top.png)

## Targets

The table gives the specification's targets against the measured results.
Every figure comes from run R20, one `make signoff` on a clean clone of
commit 9611a62 with an empty `build/`, and its whole sign-off runs of both
levels; the release runs R21 repeat the sign-off with the release bars on
the same layouts. The runs are recorded in [runs/](runs/runs.rst).

| Target (SS, 0.63 V, 100 C; hold also at FF) | Measured | Run |
|---|---|---|
| Setup and hold closed in all four modes | slice: setup +35.5 ps, hold +11.4 ps; top: setup +51.7 ps, hold +12.9 ps, each the worst over the four modes and three corners in sign-off's timing; flat across both levels +28.2 ps and +11.8 ps | R20 |
| Latency at most 33 cycles at depth 3, plus 2 per added step | 35 worst over all runs at depth 5, so 32 at the planned depth | R20, bench |
| Throughput 32 symbols per cycle | 32.0 | R20, workload run |
| SLVT at most 35% of cells | slice 2.6%, top 2.2% | R20, floorplan check |
| Starting utilization 54% in slices | 53.9% at the start, 55.3% placed, 56.7% routed | R02, R20 |
| Channels between partitions at most 10 um | 9.792 um | R20, floorplan check |
| Static IR drop at most 3% per rail at 1.25 times peak load (0.4% slice and 2.0% top at the peak load) | at the peak load (the workload's capture window): slice 0.20%, top 1.72% on VSS and 1.28% on VDD; 2.4% on VSS scaled to 1.25 times | R20, R18 |
| Die area at most 9,184 um2 (slice) and 54,967 um2 (top) | 9,183.8 um2 and 54,966 um2 | R20, goals |
| 16 scan chains, longest within 10% of shortest | 16 chains of 1,358 registers each | R20, test note |
| About 118,000 cells | 115,392 placed cells (top 22,464 and four slices of 23,232) | R20 |

## Status

Both levels are signed off at their targets. In the clean run R20 the whole
sign-off ends in SIGNOFF PASS for the slice (28 checks passed) and for the
top (29 checks passed, the slice's verdict and the locked limits included),
with nothing pending, and every step of `make signoff` passes: both levels
from synthesis to GDS with no router or DRC marker, the scan shift through
all 16 stitched chains, the four-state reset simulation of the routed
netlists, the TAP-driven BIST over all twelve memories on the routed
netlists, flat timing across both levels in every mode at SS and FF, the
floorplan and scan target check, the test note's tables, and the hand-off
with its read-back. The testbench's 12 runs pass. The mutant check catches
30 of 30 mutants at both levels and 19 of 20 control mutants over the whole
design and 16 of 20 over the slice's own modules. Line and branch coverage
are 96.8% and 93.9%.

The RTL is frozen at commit a9cf47c. A later RTL change must cite a report,
a review finding or a failing test.

This build changed, with a run record for each:

- the pins of both levels follow a pin-order file per level, by interface
  and bit (R13);
- an ECO stage repairs what routing leaves, and passes a clean layout on
  unchanged (R14);
- each mode and corner is a timing scene with its own port-budget
  reference (R15);
- the TAP's registers hang on a `tck` branch of their own (R16);
- the held-port repair runs once after the tree, which took 3,300 buffers
  out of the top (R17);
- power and drop are taken at the peak load (R18);
- one control mutant more is caught and one proved unobservable (R19).

Open points that no check fails:

- The flow's timing agrees with sign-off's within 1.3 ps on hold in every
  scene and within 2.2 ps on the top's functional setup at SS, but other
  setup figures read 6 to 20 ps below sign-off's and `tdo` in shift 44 to
  74 ps below. The router times an output's reference pin early with
  reconvergence credit, where sign-off times it late, and its extraction
  gives small nets more capacitance (R15).
- In shift and capture the TAP ports count from the mean of `tck` over the
  muxed trees, about 360 ps after the TAP's branch, so their slack in those
  modes overstates the margin at the pins; the functional `tdo` slack
  (+104.9 ps) is the margin.
- Hold padding remains the largest class of added cells in the top (4,671):
  on `rx_data` into `u_window` and on scan paths between gated and ungated
  branches of `clk`. A chain order by branch and a planned window bus were
  not tried (R17).
- The heads of chains 0 to 6 are stitched in the west region, 127 to 181 um
  from their `scan_in` pins under the slices (review finding C-4).
- Four control mutants of the slice survive (93, 101, 103, 107), none
  proved unobservable; equivalence checking left 107 undecided after 900 s
  (R19).
- The drop with one bump removed was last run on the layouts of R10 (R12).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from R20, the
clean `make signoff` of commit 9611a62; the commits after it change only
documents, the run records and files generated from R20. `signoff run
--release` passes on both levels on those layouts with nothing open (R21).
The RTL, bench and scripts at `v1.0` build the released design again with
`make signoff`. The open points above are not release bars.

`make handoff` writes `build/handoff/` with, for each level, the GDS, LEF,
Liberty at SS, TT and FF, the routed netlist, SPEF, a resolved SDC for each
of the four modes at SS and FF, a black-box Verilog module, the pin-order
file and a table of the placed pins, and at the top the integration notes,
the test note and `SHA256SUMS` (39 files in R20). `make readback` reads the
set back as an integrator would.

## Building and testing

The flow needs the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (the GDS merge), Verilator, SymbiYosys (one
mutant proof) and Python 3 with NumPy. `make slice` and `make top` build
each level from synthesis to GDS and views into `build/`, `make handoff`
collects the hand-off views, and `make signoff` rebuilds both levels and
runs the sign-off, the project's own checks and the hand-off (77 minutes on
8 threads in R20). The landing tests run with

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
