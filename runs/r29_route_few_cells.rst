.. ===========================================================================
.. r29_route_few_cells.rst: setup repair on global routes cut to few cells
.. ===========================================================================

=============================================
R29 Setup repair on global routes, few cells
=============================================

1 Idea
======

The route stage of R27 repairs setup on global routes and then hold. Its
log shows the setup repair sizing 1,604 cells (814 up, 790 to another
threshold voltage) for 20 failing endpoints, and the hold repair that
follows finding 171 endpoints and inserting 1,097 hold buffers. The router
notes that the setup repair sizes all cells together, mostly on paths that
met, and that a few-cells mode changes only failing paths. The trial asked
whether the sized cells had sped up short paths and caused that hold
padding.

2 Run
=====

The top was built again from synthesis with the route stage's setup repair
in the few-cells mode, on the slice of R27 (its final DEF byte-identical),
8 threads, 11 min. The table gives the route stage and the final timing
against R27. Setup is ``func`` at SS and hold ``func`` at FF.

========================================  ============  ============
Figure                                    R27           R29
========================================  ============  ============
cells resized on global routes            1,604         265
hold buffers on global routes             1,103         1,407
setup / hold after that repair (ps)       +55.3 / 10.5  +3.7 / 11.6
hold buffers in the routed repair         478           8
buffers for edges near the slices         600           787
flow's final setup / hold (ps)            +46.5 / 14.1  +20.8 / 10.6
========================================  ============  ============

3 Result
========

The hold buffers of the route stage fell by 166 only, and setup fell by
26 ps, so the change was not taken. The hold misses on global routes do
not come from the sizing. They come with the change from placement
estimates to global-route parasitics, under which 185 endpoints missed hold
after a repair that resized only 265 cells. The sizing of R27 bought setup
margin, and with that margin the router's repair after detailed routing
padded more: 478 buffers for 3 endpoints under the 10 ps hold margin,
against 8 in the trial. The trial was not signed off.

The tree stage of the trial did not repeat R27's: its hold repair found
716 endpoints and inserted 2,253 buffers, against 653 and 2,051 in R27,
although no input of that stage had changed and the slice's final DEF was
byte-identical. The cause was not found, so the comparison above holds
only roughly. Later clean and incremental builds (R30 and its trial)
repeated each other exactly.

The trial's build was made by mistake in the build folder of R27, after
R27 and R28 had finished, so R27's databases were overwritten. The figures
of R27 above come from its logs, read before the trial.
