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
=====  ========  ===================================================================  ===============================================================  ==============================================
