# Lescar-RNEQ

Lescar-RNEQ is the recurrent neural equalizer of one lane of an eight-lane
400G PAM4 optical module DSP, in the ASAP7 kit at a 1.0 GHz core clock. It
takes 32 six-bit samples a cycle, equalizes them in four hardened slice
partitions, each running a quantized three-unit recurrent network unrolled
over its window, and presents 32 PAM4 decisions a cycle. A snapshot path
and an on-chip trainer fine-tune the weights in the field, an AHB-Lite port
loads them offline, and full scan, March C- memory BIST and an IEEE 1149.1
TAP give production test. The block holds 116,173 placed cells, without
fill and taps, and twelve 256 x 64 SRAMs, at a warm-up depth of five
steps.

![Top level after placement: PLL keep-out (north-west), four slices, four top SRAMs (west), data path strip (south)](doc/images/rneq_top.png)

## Targets

The table gives the specification's targets against the measured results,
with the run that made each figure. All figures come from the layouts of
run R10, built from the scripts of commit 319f61e, and from the whole
sign-off runs R11 (slice) and R12 (top) on them, with the bench and
configuration of the commit that records R12. The runs are recorded in
[runs/](runs/runs.rst).

| Target (SS, 0.63 V, 100 C; hold also at FF) | Measured | Run |
|---|---|---|
| Setup and hold closed in all four modes | slice: setup +42.1 ps, hold +10.4 ps; top: setup +63.1 ps, hold +14.8 ps, each the worst over the four modes and three corners in sign-off's timing; flat across both levels +17.8 ps and +10.6 ps | R11, R12, flat timing on R10 |
| Latency at most 33 cycles at depth 3, plus 2 per added step | 33 at full rate and 36 worst over all runs (idle flush) at depth 5, so 32 at the planned depth | R12, bench |
| Throughput 32 symbols per cycle | 32.0 | R12, workload run |
| SLVT at most 35% of cells | slice 2.7%, top 2.9% | floorplan check on R10 |
| Starting utilization 54% in slices | 53.9% at the start, 55.2% placed, 56.4% routed | R02, floorplan check, R11 |
| Channels between partitions at most 10 um | 9.792 um | floorplan check |
| Static IR drop at most 3% per rail at 1.25 times peak load (0.4% slice and 2.0% top at the workload) | slice 0.20%; top 1.60% on VSS and 1.25% on VDD | R11, R12 |
| 16 scan chains, longest within 10% of shortest | 16 chains of 1,358 registers each | scan stitch report of R10 |
| About 118,000 cells | 116,173 placed cells, without fill and taps (top 25,313 and four slices of 22,715) | R11, R12 |

## Status

Both levels are signed off at their targets: the whole sign-off runs end
in SIGNOFF PASS for the slice (R11, 27 checks passed) and for the top
(R12, 29 checks passed, the slice's verdict included), with nothing
pending. Both levels are synthesized, placed, stitched, clock-tree built,
routed and streamed to GDS at full size and 1.0 GHz, with no router or DRC
marker.

The testbench's 12 runs pass. Over the whole design the mutant check
catches 30 of 30 mutants and 18 of 20 in control logic, and over the
slice's own modules 30 of 30 and 16 of 20. Line and branch coverage are
96.8% and 93.9%. The project's own checks pass on the layouts of R10: the
scan shift through all 16 stitched chains, the four-state reset simulation
of the routed netlists with `tck` held low, the TAP-driven BIST run over
all twelve memories on the routed netlists, flat timing across both levels
in every mode at SS and FF, and the floorplan and scan target check. With
one VSS bump removed, the drop under that pad rises from 2.96 to 3.50 mV
(R12).

The RTL is frozen at commit a9cf47c, the last RTL change, which gates each
head lockup latch with `scan_en`. A later RTL change must cite a report, a
review finding or a failing test.

Open points that no check fails:

- No ECO stage was needed, because no violation was left after routing, so
  none is in the flow.
- `make signoff` was not run as one command on these layouts. Its steps
  (both levels to GDS, both whole sign-off runs and the own checks) were
  run one by one on the same files.
- The flow opens all four modes in one session, so a generated clock's
  latency there mixes modes and corners. The flow's own slack reads 28 ps
  below sign-off's on setup, and within 1 ps on hold.
- The `tck` tree is balanced against the core tree through the test clock
  mux, which puts a chain of about 15 buffers ahead of the TAP registers.
- Six control mutants of the two draws survive. The slice's four look
  unobservable at the ports by reading the RTL, not by proof, and the top's
  two were not analysed.

## Building and testing

The flow needs the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (the GDS merge), Verilator and Python 3 with
NumPy. `make slice` and `make top` build each level from synthesis to GDS
and views into `build/`, `make handoff` collects the hand-off views, and
`make signoff` rebuilds both levels and runs the sign-off and the project's
own checks. The landing tests run with

    make test

which prints one line a step and closes with a count of passed and failed
steps.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | numbers, windows, weights, snapshot and trainer |
| [doc/interface.rst](doc/interface.rst) | ports, register map, competing requests, resets, test access |
| [doc/floorplan.rst](doc/floorplan.rst) | outlines, pins, memories and power grid of both levels |
| [doc/constraints.rst](doc/constraints.rst) | clocks, modes, port budgets and exceptions |
| [doc/scan.rst](doc/scan.rst) | scan chains of both levels and their shift test |
| [doc/checks.rst](doc/checks.rst) | reset and BIST simulations of the final netlists |
| [doc/flat_timing.rst](doc/flat_timing.rst) | timing across both levels |
| [doc/model.rst](doc/model.rst) | reference model, channel, training and error rates |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide, and the test note |
| [runs/runs.rst](runs/runs.rst) | table of implementation runs and their records |
