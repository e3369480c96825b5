# Lescar-RNEQ

Lescar-RNEQ is the recurrent neural equalizer of one lane of an eight-lane
400G PAM4 optical module DSP, in the ASAP7 kit at a 1.0 GHz core clock. It
takes 32 six-bit samples a cycle, equalizes them in four hardened slice
partitions, each running a quantized three-unit recurrent network unrolled
over its window, and presents 32 PAM4 decisions a cycle. A snapshot path
and an on-chip trainer fine-tune the weights in the field, an AHB-Lite port
loads them offline, and full scan, March C- memory BIST and an IEEE 1149.1
TAP give production test. The block holds 117,976 placed logic cells and
twelve 256 x 64 SRAMs, at a warm-up depth of five steps.

![Top level after placement: PLL keep-out (north-west), four slices, four top SRAMs (west), data path strip (south)](doc/images/rneq_top.png)

## Targets

The table gives the specification's targets against the measured results,
with the run that made each figure. The figures come from the scripts of
commit 343fb0d, recorded in [runs/](runs/runs.rst); the top's layout was
built just before that commit's last edit of its stage scripts, which
changed only the final netlist's listing of fill and tap cells.

| Target (SS, 0.63 V, 100 C; hold also at FF) | Measured | Run |
|---|---|---|
| Setup and hold closed in all four modes | slice: setup +31.3 ps, hold +11.7 ps; top: setup +62.7 ps, hold +14.6 ps, each the worst over the four modes and three corners in sign-off's timing; flat across both levels +23.1 ps and +11.8 ps | R07, R06, flat timing |
| Latency at most 33 cycles at depth 3, plus 2 per added step | 33 at full rate and 36 worst over all runs (idle flush) at depth 5, so 32 at the planned depth | R06, bench |
| Throughput 32 symbols per cycle | 32.0 | R06, workload run |
| SLVT at most 35% of cells | slice 1.2%, top 8.6% | routed layouts b5 and t7 |
| Starting utilization 54% in slices | 53.9% at the start, 55.2% placed, 56.9% routed | R02, R07 |
| Channels between partitions at most 10 um | 9.792 um | floorplan check |
| Static IR drop at most 3% per rail at 1.25 times peak load (0.4% slice and 2.0% top at the workload) | slice 0.20%; top 3.06% on VSS and 2.47% on VDD, **missed** | R07, R06 |
| 16 scan chains, longest within 10% of shortest | 16 chains of 1,358 registers each | scan stitch report |
| About 118,000 cells | 117,976 logic cells at depth 5 | R01, b5, t7 |

## Status

The design is not signed off. Both levels are synthesized, placed,
stitched, clock-tree built, routed and streamed to GDS at full size and
1.0 GHz, with no router or DRC marker. The open items stand in
`signoff/pending` with their figures:

- The slice's second whole sign-off run (R07) passed 26 of 27 checks. Its
  own mutant draw catches 22 of 30 mutants (bar 85%): the survivors flip
  single bits of the recursion's carry-save rows and Booth-coded weights,
  which the bench's few weight sets do not reach.
- The top's first whole run (R06) passed 24 checks and missed five: the 16
  head lockup latches that scan stitching rewires fail the equivalence and
  RTL comparisons, the IR drop at the west memories is 3.06% against 2.0%,
  36 clock pins reach 66 ps of slew against 60 ps, and the slice level is
  not yet passed.

The testbench's 11 runs pass. Over the whole design the mutant check
catches 30 of 30 mutants and 18 of 20 in control logic, and line and branch
coverage are 96.8% and 93.9%. The project's own checks pass: the scan shift
through all 16 stitched chains, the four-state reset simulation of the
routed netlists with `tck` held low, the TAP-driven BIST run over all twelve
memories on the routed netlists, flat timing across both levels in every
mode at SS and FF (+23.1 ps setup, +11.8 ps hold), and the floorplan and
scan target check. The RTL is not yet frozen, because the head lockup
latches need a change.

## Building and testing

The flow needs the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (the GDS merge), Verilator and Python 3 with
NumPy. `make slice` and `make top` build each level from synthesis to GDS
and views into `build/`, and `make handoff` collects the hand-off views. The landing
tests run with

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
| [doc/model.rst](doc/model.rst) | reference model, channel, training and error rates |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide, and the test note |
| [runs/runs.rst](runs/runs.rst) | table of implementation runs and their records |
