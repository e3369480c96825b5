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
| Setup and hold closed in all four modes | slice: setup +31.3 ps, hold +11.7 ps in every mode, signed-off timing; top: setup +37.2 ps (func), +11.7 ps (shift, capture), hold +15.2 ps in the flow's timing, sign-off open | R05; flow run t7 |
| Latency at most 33 cycles at depth 3, plus 2 per added step (37 at depth 5) | 33 at full rate, 36 worst over all runs (idle flush); 32 at the planned depth | bench, all runs |
| Throughput 32 symbols per cycle | 32.0 | bench, workload run |
| SLVT at most 35% of cells | slice 1.2%, top 8.6% | routed layouts, t7 and b5 |
| Starting utilization 54% in slices | 53.9% at the start, 55.2% placed | R02 |
| Channels between partitions at most 10 um | 9.792 um | floorplan check |
| Static IR drop at most 3% per rail at 1.25 times peak load (0.4% slice, 2.0% top at the workload) | slice 0.20%; top not yet run with its bumps | R05 |
| 16 scan chains, longest within 10% of shortest | 16 chains of 1,358 registers each | scan stitch report |
| About 118,000 cells | 117,976 logic cells, D = 5 | R01, flow runs b5 and t7 |

## Status

Both levels are synthesized, placed, stitched, clock-tree built, routed and
streamed to GDS by `make place`, `make slice` and `make top`, at full size
and 1.0 GHz. The slice's first whole sign-off run passed 23 checks, and the
five that failed there have been mended since (see runs/r05_slice_signoff.rst);
it is not yet signed off. The top has not had a whole sign-off run that
passes: its clock check fails on 36 clock pins at 66 ps of slew against
60 ps, and its IR drop with the bump sources is not yet measured. The items
still open stand in `signoff/pending`. The design is not signed off.

The testbench's 11 runs pass, and the mutant check catches 30 of 30 mutants
over all modules and 18 of 20 in control logic. The shift simulation passes
through all 16 stitched chains. Flat timing across both levels, the
four-state reset simulation and the TAP-driven BIST run on the final
netlist are not yet written.

## Building and testing

The flow needs the sign-off command `signoff`, the synthesis, place and
route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), Verilator and Python 3 with NumPy. `make place` builds
both levels from synthesis through placement into `build/`. The landing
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
