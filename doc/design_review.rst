.. ===========================================================================
.. design_review.rst: review findings and the tests that cover them
.. ===========================================================================

=========================
Lescar-RNEQ design review
=========================

1 Scope
=======

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets.
A second review of the plan added the cases R-1 to R-5. Each finding below
gives the failing case, its severity, the fix or the reason for none, and
the bench run (``+test=NAME``), script or sign-off check that covers it.

A review of the pin order of both levels and of the TAP's own ``tck``
branch added the cases C-1 to C-9. No layout had both changes, so the cases
were worked through the experimental top with the TAP branch and the earlier
pin placement (the TAP-branch layout, with its sign-off timing), the top
built from the pin-order files without the branch (the pin-order layout) and
the chain table of the last build. Timing figures come from sign-off or from
the timer on those databases, at the slow corner unless noted. No layout,
shift simulation or test note was run for this review.

The change of revision for release 1.4, whose top has new base layers,
added the case V-1.

A review of the release 1.4 clock plan (*Lescar-RNEQ floorplan*, section
3.7.2) added the cases K-1 to K-11. They were worked through the release
1.3 layout and its baseline (run R39). That layout's final top, with its
extracted parasitics and the slices' timing views, was timed again in
sessions of one mode and one corner each: hold in all four modes at SS and
FF and setup in ``func`` at SS with the flow's timer, and hold in ``func``
and ``shift`` at FF with the open timer on the final netlist. The chain
table of the present build's stitching stage was also read. No trial layout
was read, and no flow stage, shift simulation or sign-off was run for this
review.

A review of the slice change of release 1.4 (*Lescar-RNEQ floorplan*,
section 3.7.2, measures S1 and S2) added the cases L-1 to L-11. It read the
chain reorder, the removal stage, the settings and make rules of both
levels, the run records R30, R39 and R40, and the scan and test note
documents. The layouts were the routed release 1.2 slice and the new slice
through the flow's tree, routing and ECO stages, whose tree stage ran with
S1 and whose placement and ECO stages came before the spare lock and the
ECO margin of the present flow. Copies of the new
slice's ``7_eco`` were put through two revisions of the removal stage
outside the build folder, the one that stood in the tree when the review
began and the one that stood there later, a copy of the release 1.2
slice's ``7_eco`` through the later one, and the results were timed with
the flow's timer in all eight scenes on parasitics extracted as at
sign-off. Timing views of the new slice before and after the removal were
written as the views stage writes them, release 1.3's final top was timed
at its slice pins against them and against release 1.2's views, and the
release 1.2 slice was timed on its final parasitics to apply the removal's
selection. No final stage, sign-off, shift simulation, test note, trial or
top layout was run, the ECO stage now in the tree was not run, and the new
slice's own removal and final stages had not run when the review ended.

2 Findings
==========

The table lists every finding.

=====  ========  ===================================================================  ===============================================================  ==============================================
ID     Severity  Failing case                                                         Fix                                                              Covered by
=====  ========  ===================================================================  ===============================================================  ==============================================
DR-1   high      Offline weights went straight into a bank, so the first training     AHB writes the 16-bit master weights and COMMIT rounds and       ``+test=train``
                 round updated zero master weights and every decision fell to one     loads them; only the weight controller drives the load bus
                 level
DR-2   high      With ``trst_n`` low and ``tck`` parked, TAP flops kept a random IR   TAP controller, IR and test-mode register clear                  ``+test=tap``, four-state reset simulation
                 that could decode as SCAN_MODE, and nothing reset                    asynchronously on ``trst_n`` and are not scanned
DR-3   high      A stopped stream held a word and a snapshot forever                  idle flush after IDLE cycles (default 2), sample 32 taken as     ``+test=stop_restart``
                                                                                      zero, fresh stream after it, snapshot aborted
DR-4   high      Master weight 0x7FFF rounded to 8, which is -8 in four bits          rounding saturates to -8..7                                      ``+test=saturate``, model self-test
DR-5   high      The kit's SRAM model ORs writes, so March C- fails in simulation     the project's own write-replace model, named as the macro's      ``+test=tap``; ``tests/bist_orwrite.sh`` shows
                                                                                                                                                       the failure with an OR-write model
DR-6   medium    ``scan_out`` launched by a falling-edge latch and live in ``func``   chains end in rising-edge tail flops; ``scan_out`` is gated      shift-mode output timing at sign-off; scan
                                                                                      with test mode                                                   shift simulation; constant in ``func``
DR-7   medium    Two loaders and repeated switches could activate a mixed bank        one owner of the master weights; a switch names its bank; a      ``+test=contend``
                                                                                      second COMMIT in progress gets ERROR
DR-8   medium    The latency goal saw only the gap-free run                           every streaming run prints its worst latency, and the goal       the goal ``latency_at_planned_depth_cycles``
                                                                                      reads the largest
DR-9   medium    Without bump sources the top's IR drop read under 1%                 bump pattern fixed, IR split 0.4% slice and 2.0% top, sources    the top's ``ir`` check; run R12 with a bump
                                                                                      from the first grid                                              removed (``tests/bump_removed.sh``)
DR-10  medium    Slice origins off the routing grid; ``tdo`` timing                   outlines and origins on 0.576 x 0.54 um; ``tdo`` register        floorplan check script; ``tdo`` output path at
                                                                                      beside its pin                                                   sign-off
DR-11  low       Slice 3's last step at index 255 needs an uncaptured sample          that term is left out of the gradient                            ``+test=train``, model self-test
DR-12  low       Cell totals and slice utilization did not reproduce                  totals corrected, outline derived at 54% from the first          first synthesis count; floorplan check script
                                                                                      synthesis count
DR-13  none      Locked cell ceilings at twice the estimate                           none: the ceiling is the specification's; size is held by the    cell count against 118,000 in the README
                                                                                      sizing parameter
R-1    high      After an aborted snapshot, writers' address counters disagree and    a first-word tag travels with word 0 of every snapshot, and      ``+test=abort``
                 the trainer pairs samples with states of other words                 every writer loads address 0 on it
R-2    high      The grant protected the bank but not the shared master weights, so   the master weights have one owner (trainer or AHB) and the       ``+test=contend``
                 a half-written offline set could be trained and switched in          other party gets ERROR
R-3    high      The top SRAMs were rotated by 90 degrees, which a FinFET process     macros only in R0, R180, MX or MY; the four top SRAMs stand      floorplan check script (macro orientation)
                 cannot build                                                         upright in the west region
R-4    medium    ``hresetn`` during a write could clear part of the crossing          the crossing address, write flag and data registers are not      ``+test=resets``
                 address and write another register                                   reset and load only while request and acknowledge are low
R-5    medium    A write in the first cycle after ``hresetn`` was lost with OKAY      ``hresetn`` is released synchronously and resets the slave       ``+test=resets``
                                                                                      directly, so the first transfer is taken
C-1    high      No layout has both changes. The TAP-branch layout keeps the earlier  Closed by the clean rebuild R20, which has both changes:         sign-off of the combined top, ``make scan-
                 pin placement, with all 26 ``u_bist_status_sync`` flops in chain 2,  SIGNOFF PASS at both levels in all four modes with the           shift-check``, ``make test-note``
                 and the pin-order layout has no TAP branch, with those flops split   electrical checks, the shift simulation through all 16 chains,
                 over chains 2 and 3 (``scan_lockup_2_0``, ``scan_lockup_3_1``) and   and the test note regenerated from its netlists
                 the TAP cells spread from y = 1.1 to 88.6 um. Sign-off of the TAP-
                 branch layout ran slack and clocks only, so the limits that the
                 held-port repair now leaves to the ECO stage were not checked there
C-2    medium    In ``shift`` and ``capture`` the TAP ports count from the mean       The constraints stay. Sign-off takes every port budget from the  sign-off ``tdo`` output setup in ``func``
                 ``tck`` arrival of the muxed trees. The reference is                 mean arrival of its clock and holds the TAP registers within     (93.9 ps slow, 120.8 ps typical),
                 ``u_ahb.ahb_hrdata[15]`` at 543 ps, while ``u_tap.tdo`` is clocked   500 ps of it. The offset, and that the ``func`` figure is the    ``port_skew`` of ``tck`` in ``shift``
                 at 162 ps (slow corner), so 381 ps of the 490 ps of ``tdo`` setup    ``tdo`` margin, are stated in *Lescar-RNEQ timing constraints*,
                 in those modes is reference offset. The same path against the TAP    section 8
                 branch in ``func`` keeps 93.9 ps, and the TAP registers stand 377
                 ps from the ``shift`` mean against the 500 ps port skew limit
C-3    low       In ``func`` and ``mbist`` the ``scan_in`` budgets count from a TAP   The buffers stay, because sign-off keeps the hold check of a     ``func`` hold from ``scan_in[15]`` (233.8 ps
                 branch register (``u_bist_status_sync.q[11]``, 127 ps, slow corner)  clocked port in every mode. The branch and the padding are       after repair), ``shift`` setup from
                 while the chain heads sit on the core tree at about 461 ps. Hold     stated in the ``scan_in`` limit of *Lescar-RNEQ timing           ``scan_lockup_2_0`` (4,012 ps)
                 repair put 18 to 22 buffers on each of the 12 core-headed            constraints*, section 8
                 ``scan_in`` nets (4 to 8 without the branch) and 24 on the output
                 of ``scan_lockup_2_0`` (6 before), 278 buffers against 95 on these
                 20 nets, for paths that carry nothing while ``scan_en`` is low
C-4    medium    Each pair ``scan_in[j]``, ``scan_out[j]`` stands at the head gate    Closed: regions now follow x alone, so the west region splits    chain table of the stitching stage and
                 and the slice output, which end the head and start the tail, but     into stripes of its full height, and a segment in a stripe goes  global routing of R22,
                 regions 0 to 6 lie in the west region. In the pin-order layout the   up its western half and back down its eastern half. The first    ``make scan-shift-check``
                 first head flop stands 127 to 181 um from its ``scan_in`` pin        head flop of chains 0 to 6 stands 44 to 112 um from its
                 (``u_window.in_data[187]`` at 1.9, 124.2 um for ``scan_in[0]`` at    ``scan_in`` pin (121 to 180 um before), the chain wire with the
                 48.5 um) and the first tail flop 101 to 160 um from its slice pin.   pin legs counted fell from 20,575 to 18,152 um, and global
                 These legs cross between the strip and the west region and are left  routing's edges over capacity from 2,864 to 1,900. Stitching
                 out of the chain wire figure                                         added 7 lockups in R22 and 8 in R25,
                                                                                      where it added 5
C-5    low       *Lescar-RNEQ scan chains*, sections 1, 2.2 and 4, lists 9 added      Closed: the scan document now points to the test note, whose     ``make test-note``, which checks every lockup
                 lockups (``scan_lockup_1_0`` to ``scan_lockup_8_8``) with ``tck``    chain and lockup tables are generated from the handed-off        against the final netlists
                 as the clock of those after ``u_bist_status_sync``. The last build   layout (5 added lockups in R20) and name the TAP branch as the
                 has 4 and the pin-order layout 5, and the TAP latches now stand on   clock of the latches after the status synchronizer
                 the branch behind ``clkbuf_tap_root``, which the test note's lockup
                 table still shows as the ``tck`` pin
C-6    none      Lockups at every chain crossing with the new arrivals. Stitching     none: in ``shift`` at the slow corner ``scan_lockup_2_0`` opens  ``shift`` timing of the TAP-branch layout,
                 runs before the tree, where the TAP registers hang on the ``tck``    141 ps after the falling edge and leaves 5,328.7 ps of hold      lockup table of the test note
                 port net and the muxed trees start at their muxes, so its rule       into the core tree, the fabric latches 5,037.5 to 5,088.4 ps,
                 keeps the three trees apart and would follow ``clkbuf_tap_root`` as  and ``u_bist_status_sync.q[12]`` reaches the latch with 68.3
                 a buffer. An added latch takes the ``tck`` net and moves onto the    ps. Every change of tree gets a latch, and no head returns from
                 branch with the registers                                            the core tree to another tree
C-7    none      ``bist_run_request`` into ``u_bist_start_sync`` and the status       none: the request flop launches on the falling edge, which       ``shift`` and ``func`` timing of the
                 synchronizer in the test modes, where the TAP branch (121 to 162     leaves 4,864.8 ps of setup and half a period of hold in          TAP-branch layout, sign-off hold in all four
                 ps) runs about 350 ps ahead of the core tree                         ``shift``, and the synchronizer takes core data launched after   modes
                                                                                      its own edge, which only adds hold margin. ``tdo`` launches on
                                                                                      the falling edge in every mode
C-8    none      In test mode ``rst_n`` reaches the core reset tree through the       none: recovery from ``rst_n`` keeps 750.7 ps in the pin-order    sign-off recovery and removal in every mode
                 bypass, and the pin order puts ``rst_n`` at y = 110 um on the west   layout, removal in ``shift`` keeps 72.1 ps at the fast corner
                 edge, about 100 um from ``u_core_reset_sync``                        of the TAP-branch layout, and the branch does not reach the
                                                                                      reset tree
C-9    none      South pins against the channels, the straps and the bit order of     none: no top pin stands under a channel (``scan_out[3]`` at      floorplan check (pin order, strap clearance)
                 both levels                                                          107.244 um, channel from 110.016 um), each top ``scan_in`` and
                                                                                      ``scan_out`` stands within 0.1 um of its slice pin, and the pin
                                                                                      rules of the floorplan check pass on both levels of the
                                                                                      pin-order layout
V-1    high      A release 1.4 die that read release 1.3's IDCODE would be given      REVISION raised to 4 in the RTL, so a release 1.4 die reads      the CONFIG and IDCODE revision reads of the
                 release 1.3's scan patterns, which do not fit its chains, because a  IDCODE 0x4A5C0001 and CONFIG 0x45                                top testbench, and the test note's chain
                 new synthesis puts the CMD_REFUSED register on a chain and may                                                                        table, which is written again from each
                 reorder the chains                                                                                                                    release's layout
K-1    low       In ``shift`` at FF the release 1.3 layout (run R39) has 4,038 chain  P2's hold gain is claimed for the port paths only, whose         the trial record's scan hold classes after the
                 links between core registers of the top. The 2,018 links within one  reference pin gets no reconvergence credit (about a tenth of     route-stage repair, ``shift`` hold at FF in
                 leaf carry no hold cell and keep 14.4 ps at worst. The 850 padded    the trunk's gain at FF). P5's target is set from the leaves of   sign-off
                 links (995 cells) change leaf within a gate group (204) or change    each segment. With every leaf contiguous the leaf changes fall
                 gate group (646), and every one leaves the tree at or below          from 2,004 to 422 and the gate group changes from 1,124 to 160,
                 ``clkbuf_4_0__f__05136_``. The trunk above it and the 38 ps of       well beyond the third to a half stated
                 ``tck`` path before the mux are common to both ends, so
                 reconvergence credit removes their derate and P2 gains these links
                 nothing, not 2 ps
K-2    none      Paths across the slice pins of the release 1.3 layout (run R39),     none: the top's registers may move up to 37 ps earlier           ``make flat-timing`` on the release 1.4 layout
                 none of them padded. At FF ``win_*`` keeps 75.3 ps of hold into      (``win_*`` hold at FF) or 85 ps later (``cap_rdata`` hold at     in all four modes, and the trial record's
                 ``u_slice0`` and ``u_slice1`` and 47.7 and 50.5 ps into              FF) against the slice registers before a slice path needs a      arrival at the slice pins
                 ``u_slice2`` and ``u_slice3``, ``cap_*`` 86.1 ps, ``wgt_*`` 101.3    cell, which covers P2's stated range
                 ps and ``cap_rdata`` out 95.2 ps. ``scan_in`` keeps 499 ps in
                 ``func`` and 5,000 ps in ``shift``, and ``scan_out`` 5,020 ps to
                 the tails, because both latches open on the falling edge. At SS
                 ``soft_*`` out keeps 127.1 ps of setup (``u_slice0``),
                 ``cap_rdata`` out 97.0 ps (``u_slice3``) and ``win_*`` in 182.5 ps.
                 One arrival at the four pins moves ``u_slice0`` and ``u_slice1`` by
                 the 19 ps they now lead. P4 moves no window register, and
                 ``in_data`` into ``win_data`` keeps 37.2 ps at FF, about 25 ps
                 after P4
K-3    high      In ``func`` and ``mbist`` the TAP branch lockups                     P6 treats the 40 cells like every other hold cell, so that at    ``func`` and ``mbist`` hold at FF in sign-off,
                 ``scan_lockup_2_3`` and ``scan_lockup_3_5`` (``tck``, falling edge)  most 125.7 and 136.4 ps of delay (about 8 cells on each path)    and the removal stage's list of removed cells
                 reach the SI pins of ``u_weight_ctrl.g_master[4].master[0]`` and     are removed. The latches are found by their clock and their      by endpoint
                 ``g_master[16].master[0]`` on ``clk``. Each path carries 20 hold     endpoint, not by name, because stitching numbers them anew in
                 cells, 309.3 and 301.1 ps at FF (604 and 590 ps at SS), and keeps    each layout
                 135.7 and 146.4 ps of hold slack at FF. With all 40 cells taken
                 out, as P6 states, the paths miss by 173.6 and 154.7 ps. Release
                 1.3 has no ``scan_lockup_2_0``, the 40 cells are not all on
                 ``scan_lockup_3_5``, and ``scan_lockup_2_2`` and
                 ``scan_lockup_3_4`` stand on the fabric tree. In ``shift`` and
                 ``capture`` both paths keep 5,098 ps or more
K-4    low       The top memories need 50 ps of hold from the typical-only Liberty    The removal step leaves paths into memory pins alone, because    memory input hold at FF in all four modes in
                 of ``fakeram_256x64``, which serves both corners, and the 10%        their margin rests on a typical-only model. The trial record     the trial record and in sign-off
                 derate changes the macro's arcs but not this check. The worst        gives, for each top memory, the point where its clock leaves
                 input, ``u_sram2.addr_q[1]`` into ``u_sram2.u_ram/addr_in[1]``,      that of the registers that drive it
                 keeps 20.1 ps at FF with two cells (34.4 ps), and its 34.1 ps of
                 reconvergence credit holds because the memory's leaf buffer shares
                 the input net of ``clkbuf_6_2__f__05136_`` with the leaf of the
                 collar register. By the R39 figures the removal of P6 would take
                 about 120 of the 220 cells on memory inputs down to the 10 ps
                 margin above an estimated hold time. P2 leaves the leaf rule as it
                 is
K-5    medium    The stitching stage cannot run a second time on the clock-tree       The stitch stays before the tree and is not run again. P5        ``make scan-shift-check`` and
                 database. It takes each head's source from the head gate's B input   reorders each run of flops that the stitch linked directly,      ``make test-note`` on the release 1.4 layout,
                 and each tail's from the tail register's D input, which after a      within itself, keeping its ends, members, lockups and            sign-off's equivalence check of the final top
                 first stitch are the last head flop and the gated slice output, and  synchronizer pairs, so no source is taken anew, no latch is
                 it names the added latches ``scan_lockup_CHAIN_N`` from 0 again      added and every chain keeps its length (1,358 and 1,359). The
                 beside those of the first stitch (6 in the present build). The       test note's chain tables, the shift simulation and the patterns
                 present build already has 1,359 flops in chain 0, since CMD_REFUSED  of revision 4 read the final netlist
                 is now a scan flop, so not every chain can stay at 1,358. The test
                 note traces the chains in ``5_3_stitch.v`` and checks lockups in
                 the final netlist by name only, and the shift simulation passes any
                 order of the same length, so a note written from the netlist before
                 the tree would pass unseen
K-6    low       In release 1.3 the legalization after the tree and the route-stage   Spare cells are locked from the spare stage on, and the          ``make check-floorplan-top`` on the final
                 repair moved 17 spare cells by up to 2.6 um (group 17, at x 11 um    floorplan check's spare rules also run on the final DEF. The     layout, the test note's spare section
                 and y 117 um, among the ``rx_data`` input registers, where 1,577 of  leaves with their wire on M2 to M4 within reach of a spare flop
                 the 3,445 hold cells stand). P6 places every hold cell at the route  near the register file are listed from the new tree. The test
                 stage in that area, and the floorplan check reads ``5_place.def``    note's section on the unscanned flop of release 1.3 is written
                 only, so the 8 um group rule and the 20 um reach are not checked on  again for release 1.4
                 the final layout. A new tree also changes which leaves near the
                 register file run on M4 and below, the limit that chose the spare
                 flop of release 1.3's fix. Under P5 the spare flops stay outside
                 the chains with their clock pins tied, and ``spare_g14_dffr_0`` is
                 free again
K-7    high      Judged one cell at a time, as written, 3,064 of the top's 3,445      The removal shares each endpoint's surplus among the cells on    hold in all four modes at SS and FF in
                 hold cells pass the test (endpoint slack above the 10 ps margin      its paths (about 1,750 cells by the R39 figures) and times       sign-off, and the removal stage's report of
                 plus the cell's delay at FF), because a path with several cells      again after each batch. It runs as a stage of its own after      removed and restored cells
                 counts its surplus once for each cell. Removing them would leave     ``7_eco``, routes the rejoined nets incrementally, extracts the
                 303 endpoints below zero by the R39 figures, down to -181 ps at the  result as sign-off does, times all eight scenes in sign-off's
                 first head flops of chains 10 to 15. A cell's own delay also leaves  way and puts back every cell whose endpoint ends below the
                 out its wire detour (``hold3923`` adds 43.7 ps on the                margin. No stage after it repairs hold
                 ``scan_lockup_3_5`` path against 15.5 ps for its neighbours), and
                 the rejoined nets are routed anew. In ``shift`` at FF the open
                 timer reads inputs 3.2 ps worse and outputs 12 to 41 ps better than
                 the flow's timer on the same layout, and it drops the registers
                 behind clock gates in ``shift``. An ECO stage after the removal,
                 timed by the flow, would pad the outputs again
K-8    medium    In R39, 2,591 of the top's 3,445 hold cells stand in the west        The trial record gives the overflow of global routing in the     the trial record's overflow after the
                 region (x below 46.08 um), 1,577 of them at y 100 um and above       west region after the route-stage repair. If it rises against    route-stage repair, and the DRC count of the
                 beside the ``rx_data`` pins, and 1,931 were placed at the            release 1.3, the input port classes (``rx_data``, ``rx_valid``,  route stage
                 clock-tree stage before global routing (1,039 on ``rx_data``). P6    AHB and ``scan_in``) keep their repair at the clock-tree stage,
                 moves all of them into the repair on global routes, which places     since their need follows the port reference and not the wires
                 them and routes their nets incrementally in the area that P2 names
                 as the top's most congested
K-9    low       At FF, where the ``rx_data`` cells are needed, 20 ps at SS is about  P4's gain is restated at FF, about 140 cells less about 28 new   the trial record's ``rx_data`` and ``in_data``
                 12 ps (FF arrivals are 61% of SS on this tree), less than one 16 ps  ones. The measure itself stays                                   hold classes, ``rx_*`` setup at SS and hold at
                 cell a bit, so P4 saves about 140 cells rather than 400 to 500.                                                                       FF in sign-off
                 Before padding the worst bit misses 49.3 ps in ``func`` and 56.7 ps
                 in ``shift`` at FF, mostly the derate on the reference pin's clock
                 path, which gets no reconvergence credit, and the 10 ps
                 uncertainty, so ``func`` alone needs nearly four cells on it. With
                 ``in_data`` 12 ps earlier, 28 endpoints that it launches fall under
                 the margin (worst 18.0 ps, into ``hold_data`` and the next chain
                 flop), while 73 cells on paths into ``in_data`` gain. ``rx_*``
                 setup keeps 198.3 ps at SS with seven hold cells (262 ps) on the
                 worst path, and about 178 ps after P4, of the 570 ps that the
                 budget leaves inside the block
K-10   none      In ``shift`` and ``capture`` the fabric tree takes ``tck`` through   none: the line belongs to the ``tck`` tree, which the new top    ``capture`` hold at FF in the trial record and
                 a line of 13 buffers ahead of ``u_fabric_clock_mux`` that matches    builds again against the new core tree. The trial must show the  in sign-off, ``port_skew`` of ``tck`` in
                 it to the core tree (fabric registers 297.7 ps, core 306.7 ps at     two trees balanced                                               ``shift``
                 FF). The 14 paths from the core into the fabric in ``capture``,
                 ``u_ahb.acknowledge`` into ``u_ahb.u_acknowledge_sync.first_stage``
                 the worst, keep 42.2 ps at FF with 33 cells. If P2 lowered the core
                 by 12 to 35 ps at FF and the line kept its delay, they would keep 7
                 to 30 ps. The TAP branch only gains from P2, since its lockups have
                 half a period and the offset of C-2 (377 ps) shrinks
K-11   none      Two of P3's reasons for keeping the gates uncopied do not hold. The  none to the measure. P3 gives the added branches and the         the trial record's scan hold classes,
                 test note lists no clock gates, and the spare groups serve logic     pairing in equivalence as its reasons                            sign-off's equivalence check of the final top
                 fixes. Stitching finds each flop's tree through the clock gates, so
                 a moved or copied gate changes no chain, lockup, pin or length. A
                 copy adds a branch, and the 1,126 chain links across gate groups
                 already carry 646 of the 850 padded links (774 of 995 cells), so
                 every copy would add such links unless P5 orders the chains by leaf
L-1    high      The revision of the removal stage that stood in the tree when this   Fixed by the revision now in the tree, which lists endpoints     memory input hold at FF in all four modes in
                 review began took each cell's endpoints from its fan-out in          from the timed paths through each cell in every fast scene and   the slice's sign-off, the stage's report of
                 whatever mode the timer had set last. In ``mbist`` case analysis     puts back the cells behind any endpoint that the removal takes   removed and restored cells
                 cuts the functional arc of the memory write-data gates               below the margin, or further below it. On the same copy it kept
                 (``_23688_/A2``, an AO21), so the fan-out stopped at the gate. The   221 cells on memory paths, removed 25 of 257 candidates and
                 memory rule did not see ``g_memory[1]``, and the gate pin, which     left hold at 9.5 ps as it found it. An endpoint without a timed
                 ends no timed path, was given an unlimited surplus. Run on a copy    path should keep its cell (no surplus rather than 1e30)
                 of the new slice's ``7_eco`` it removed 169 of 401 candidates, put
                 none back and exited 0 with hold at -15.0 ps at FF in ``func``,
                 ``shift`` and ``capture``. 34 ``wd_in`` pins of ``g_memory[1]``
                 ended below 10 ps, ``wd_in[51]`` the worst, because the rounds
                 watched only the listed gate pins
L-2    medium    Run on a copy of the release 1.2 slice's ``7_eco``, the present      Fixed in a different way: ``remove_cell`` and ``restore_cell``   the removal stage run on the release 1.2
                 revision selects 354 of 969 candidates and then stops with the       lift the port buffer's dont_touch for the move alone and set it  slice's ``7_eco`` (R42)
                 database's error (exit 1) on ``hold2087``, which stands between the  again, so such a cell can go. On the release 1.2 slice's
                 pin ``win_data[50]`` and its port buffer ``port_buffer1671`` (12.4   ``7_eco`` the stage then removed 354 of 969 candidates and put
                 ps at FF, endpoint ``g_sample[8].line[0][2]`` D). The port buffer    none back (R42)
                 is dont_touch, so ``remove_cell`` may not move its input. The
                 output-port rule never applies, since every switching port has such
                 a buffer. The new slice's selection holds no such cell, but a later
                 repair can place one
L-3    medium    The new slice's ``7_eco`` reaches the removal stage with hold at     The ECO stage repairs hold to the margin plus the gap (11.5 ps)  the slice's sign-off in R42 (bound 10 ps)
                 9.5 ps at FF in every mode (36 scene endpoints below 11.5 ps,        for missed endpoints only. In R42 it added 3 cells to the new
                 ``u_weights.step_booth[95]`` SI the worst), because the ECO stage    slice, which ended at 11.6 ps in the flow and 11.55 ps in sign-
                 that built it repaired hold to 0 ps and found nothing to mend. The   off
                 removal stage repairs nothing, so the slice would end under the 10
                 ps hold bound of release 1.4
L-4    low       S2 expects about 573 cells, R39's estimate at FF alone to the 10 ps  S2's expected figure is restated from these counts. Most of the  the stage's report of removed cells on the new
                 margin on release 1.2's chain order. In the new slice the tree       slice's gain comes from S1 and the new tree, and the removal     slice
                 stage with S1 already brings the hold cells from 1,183 to 479        stage adds little to it
                 (cells that drive an SI pin from 618 to 27), and the present
                 removal stage then takes 25 of its 257 candidates out. On the
                 release 1.2 layout it selects 354 of 969
L-5    none      In the new slice's ``6_cts`` each of the four segments keeps its     none: the top's chains, lengths, lockups and the slice pins'     ``make scan-shift-check`` and ``make
                 length (1,095, 1,095, 1,094 and 1,094), its first and last flop,     scan arcs (``scan_in`` within 0.4 ps) stay                       test-note`` on the final netlists
                 its members and its end latch ``g_chain[i].u_lockup.u_latch``
                 against release 1.2's ``5_3_stitch``, and only the order within
                 changes. Leaf changes fell from 1,418 to 150 and the wire between
                 cell centres from 9,161 to 6,705 um. The slice chains hold no
                 synchronizer and no falling-edge flop (4,378 rising-edge SDFH
                 cells), the three clock gates take ``scan_en`` as their test
                 enable, and the inverter pairs of the setup repair leave every
                 segment's polarity as it was
L-6    medium    The shift simulation and the hand-off read the chain order from      The test note traces the final netlists, takes the wire after    ``make test-note``, and ``make
                 ``8_final.v``, after the reorder. The committed test note script     the reorder and checks every link against the reorder's report.  test-note-broken`` with a case that gives it
                 traces both levels in ``5_3_stitch.v``, before it, and checks        A rework of the script in that sense stood uncommitted in the    ``5_3_stitch.v`` and must fail
                 lengths, ends and lockups, which S1 keeps, so a note from the        tree during this review and was neither read in full nor run
                 netlist before the reorder passes unseen. The shift simulation
                 passes any order of the same length. The slice's chain table keeps
                 the stitching stage's wire (9,207 um with the pin legs) against
                 6,705 um after the reorder
L-7    low       The new slice's views, written for this review from its ``7_eco``    none to the measures: the views push no hold need into the top   ``make flat-timing`` on the release 1.4
                 and after the earlier revision's removal of 169 cells, were          on these paths. K-2's allowance for an earlier top register      layout, the slice-pin classes in the trial
                 compared with release 1.2's at FF and at 20 ps slews. Hold arcs      shrinks from 37 to about 33 ps                                   comparison
                 rise by up to 18.7 ps on ``win_data``, 20.3 ps on ``cap_addr`` and
                 17.4 ps on ``win_bank`` and ``wgt_bank``, and the removal adds 25.6
                 ps on ``bist_addr``. Timed on release 1.3's top with its
                 parasitics, the worst hold across the slice pins falls from 47.7 to
                 43.4 ps (``win_*`` into ``u_slice2``), every class keeps 43 ps or
                 more, and the top's worst hold (14.4 ps) and setup (+67.8 ps) do
                 not move. Setup goes from 96.9 to 95.6 ps on ``cap_rdata`` out of
                 ``u_slice3`` and from 127.1 to 130.0 ps on ``soft_*`` out of
                 ``u_slice0``, and the inputs gain up to 37 ps
L-8    medium    R30's slice views are not kept and its record names no failing       The trial rule now names its placement and slice folder          the trial comparison of R42
                 endpoint of the top, so what in them set off the 4,046 buffers       (``TRIAL_PLACEMENT``, ``TRIAL_SLICE``) and depends on
                 cannot be shown from the layouts. The new views move no slice-pin    ``scan_reorder.tcl``. R42 ran t3r (t3's placement, release 1.2
                 path of release 1.3's top by more than 3 ps at the tight outputs     views), t3x (t3's placement, new views) and t3n (new placement,
                 (L-7), so a repeat would come through the top's tree and repair      new views), so that the views and the placement are told apart
                 path, which only the trial comparison sees. A trial's tree rule
                 depends on neither the slice views nor ``scan_reorder.tcl`` and
                 takes the views from ``build/rneq_slice`` alone. The planned pair
                 is t3, run in R40 on the release 1.2 views, and t3n on the new
                 ones. t3n starts from the top placement that the new views give,
                 since the top's synthesis and floorplan depend on them, and from a
                 flow whose route stage and hold repairs changed after R40, so the
                 pair does not isolate the views
L-9    none      The new slice read here was placed before spare cells were locked.   none: the placement stage now locks the spare cells, and the     ``make check-floorplan-final`` on the final
                 From ``5_place`` to ``7_eco`` 4 of its 308 spares (groups 12 and     sign-off script in the tree runs ``make check-floorplan-final``  layout
                 18) moved by up to 0.11 um, against 37 by up to 1.40 um in release
                 1.2. The removal stage takes only cells named ``hold`` and S1 only
                 scan flops, so neither touches a spare. The final-layout check
                 passes every spare rule on the removal's result, the farthest cell
                 2.2 um from its site (at most 8 um)
L-10   low       The gap of 1.5 ps rests on worst-slack comparisons, one endpoint     Not done endpoint by endpoint. The worst endpoint of each mode   hold at FF in both levels' sign-off (R42, R43)
                 for each scene (R15, R23). The 0.05 ps that the settings cite for    and corner was compared on the release 1.4 layouts: at the
                 R38 stands in no record. After the removal many endpoints sit at     slice the flow read 11.6 ps and sign-off 11.551 ps, at the top
                 11.5 ps, where the gap endpoint by endpoint has not been measured    11.5 ps and 10.936 ps (shift at FF), a gap of 0.56 ps within
                                                                                      the 1.5 ps kept (R42, R43)
L-11   low       The removal stage judges neither setup nor its DRC markers. Removed  Each round now also puts back the removed cells whose drivers    setup in both levels' sign-off, the stage's
                 cells change their drivers' loads, and the earlier revision's run    load a path that fell below the setup margin of hold repair,     DRC report (R42, R43)
                 took ``func_slow`` setup from +32.3 to +31.6 ps against release      and the stage stops on a marker of the router's checker
                 1.4's slice bound of +30.62 ps. Markers are counted and printed
                 only, as in the ECO stage
=====  ========  ===================================================================  ===============================================================  ==============================================
