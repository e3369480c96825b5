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

2 Findings
==========

The table lists every finding.

=====  ========  ===================================================================  ===============================================================  ==============================================
ID     Severity  Failing case                                                         Fix                                                              Covered by
=====  ========  ===================================================================  ===============================================================  ==============================================
DR-1   high      Offline weights went straight into a bank, so the first training     AHB writes the 16-bit master weights and COMMIT rounds and      ``+test=train``
                 round updated zero master weights and every decision fell to one     loads them; only the weight controller drives the load bus
                 level
DR-2   high      With ``trst_n`` low and ``tck`` parked, TAP flops kept a random IR   TAP controller, IR and test-mode register clear                  ``+test=tap``, four-state reset simulation
                 that could decode as SCAN_MODE, and nothing reset                    asynchronously on ``trst_n`` and are not scanned
DR-3   high      A stopped stream held a word and a snapshot forever                  idle flush after IDLE cycles (default 2), sample 32 taken as    ``+test=stop_restart``
                                                                                      zero, fresh stream after it, snapshot aborted
DR-4   high      Master weight 0x7FFF rounded to 8, which is -8 in four bits          rounding saturates to -8..7                                      ``+test=saturate``, model self-test
DR-5   high      The kit's SRAM model ORs writes, so March C- fails in simulation     the project's own write-replace model, named as the macro's     ``+test=tap``; ``tests/bist_orwrite.sh`` shows
                                                                                                                                                       the failure with an OR-write model
DR-6   medium    ``scan_out`` launched by a falling-edge latch and live in ``func``   chains end in rising-edge tail flops; ``scan_out`` is gated     shift-mode output timing at sign-off; scan
                                                                                      with test mode                                                   shift simulation; constant in ``func``
DR-7   medium    Two loaders and repeated switches could activate a mixed bank        one owner of the master weights; a switch names its bank; a     ``+test=contend``
                                                                                      second COMMIT in progress gets ERROR
DR-8   medium    The latency goal saw only the gap-free run                           every streaming run prints its worst latency, and the goal      the goal ``latency_at_planned_depth_cycles``
                                                                                      reads the largest
DR-9   medium    Without bump sources the top's IR drop read under 1%                 bump pattern fixed, IR split 0.4% slice and 2.0% top, sources   the top's ``ir`` check; run R12 with a bump
                                                                                      from the first grid                                              removed (``tests/bump_removed.sh``)
DR-10  medium    Slice origins off the routing grid; ``tdo`` timing                   outlines and origins on 0.576 x 0.54 um; ``tdo`` register       floorplan check script; ``tdo`` output path at
                                                                                      beside its pin                                                   sign-off
DR-11  low       Slice 3's last step at index 255 needs an uncaptured sample          that term is left out of the gradient                            ``+test=train``, model self-test
DR-12  low       Cell totals and slice utilization did not reproduce                  totals corrected, outline derived at 54% from the first         first synthesis count; floorplan check script
                                                                                      synthesis count
DR-13  none      Locked cell ceilings at twice the estimate                           none: the ceiling is the specification's; size is held by the   cell count against 118,000 in the README
                                                                                      sizing parameter
R-1    high      After an aborted snapshot, writers' address counters disagree and    a first-word tag travels with word 0 of every snapshot, and     ``+test=abort``
                 the trainer pairs samples with states of other words                 every writer loads address 0 on it
R-2    high      The grant protected the bank but not the shared master weights, so  the master weights have one owner (trainer or AHB) and the      ``+test=contend``
                 a half-written offline set could be trained and switched in          other party gets ERROR
R-3    high      The top SRAMs were rotated by 90 degrees, which a FinFET process     macros only in R0, R180, MX or MY; the four top SRAMs stand     floorplan check script (macro orientation)
                 cannot build                                                         upright in the west region
R-4    medium    ``hresetn`` during a write could clear part of the crossing         the crossing address, write flag and data registers are not     ``+test=resets``
                 address and write another register                                   reset and load only while request and acknowledge are low
R-5    medium    A write in the first cycle after ``hresetn`` was lost with OKAY      ``hresetn`` is released synchronously and resets the slave      ``+test=resets``
                                                                                      directly, so the first transfer is taken
=====  ========  ===================================================================  ===============================================================  ==============================================
