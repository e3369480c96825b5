.. ===========================================================================
.. constraints.rst: timing constraints of both levels by mode
.. ===========================================================================

==============================
Lescar-RNEQ timing constraints
==============================

1 Design
========

Lescar-RNEQ is timed at two levels. The slice ``rneq_slice`` is hardened
once and placed four times, and the top ``rneq_top`` is timed on its final
layout with the slices as hardened blocks. Each level has one constraint
file for each of the four modes (``func``, ``shift``, ``capture`` and
``mbist``) in ``constraints/``, named ``rneq_slice_MODE.sdc`` and
``rneq_top_MODE.sdc``. Every file stands alone and is arranged by clock and
then by interface. Times are in ps and capacitances in fF, the units of the
ASAP7 libraries.

The files name only ports and leaf cells, because sign-off reads them on the
flat layout. Leaf cells are found by patterns on register names, which
synthesis keeps.

2 Clocks
========

The table lists the clocks of the top. Setup uncertainty is 3% of the period
and hold uncertainty is 10 ps in every mode.

=====  ======  ===========  =================  ================  ============================
Clock  Port    Period (ps)  Setup uncertainty  Hold uncertainty  Modes
=====  ======  ===========  =================  ================  ============================
clk    clk     1000         30                 10                func, mbist
hclk   hclk    2000         60                 10                func, mbist
tck    tck     10000        300                10                func, shift, capture, mbist
=====  ======  ===========  =================  ================  ============================

In ``shift`` and ``capture`` test mode selects ``tck`` at both clock muxes
(``u_core_clock_mux`` and ``u_fabric_clock_mux``), so ``tck`` is the only
clock of the top. The ``clk`` and ``hclk`` pins are then deselected and
carry neither a clock nor a budget. The slice has the single clock ``clk``
on its own pin, at 1000 ps in ``func`` and ``mbist`` and at 10000 ps with
300 ps of setup uncertainty in ``shift`` and ``capture``, where it carries
``tck``.

Both levels derate cell and net delays by 5% early and late. The
``fakeram_256x64`` macros have a typical view only and take 10% on their
cell delays. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
is loaded with 10 fF.

3 Modes and case analysis
=========================

Each mode holds the test controls at fixed values by case analysis. The
table gives the values.

==================================  =====  ====================  ====  =====  =======  =====
Object                              Level  Meaning               func  shift  capture  mbist
==================================  =====  ====================  ====  =====  =======  =====
``u_tap.test_mode*/QN``             top    test mode inverted    1     0      0        1
``scan_en``                         top    shift enable          0     1      0        0
``u_sram?.enable_q*/QN``            top    BIST enable inverted  free  free   free     0
``test_mode``                       slice  test mode             0     1      1        0
``scan_en``                         slice  shift enable          0     1      0        0
``*u_sram.enable_q*/QN``            slice  BIST enable inverted  free  free   free     0
==================================  =====  ====================  ====  =====  =======  =====

Test mode is a falling-edge flop in the TAP with only an inverted output,
so its ``QN`` pin is held at the complement of the mode. Its pattern
matches exactly one pin. The enable flops of the BIST collars have only an
inverted output as well. In ``mbist`` the collars own their memories, so
that mode reports the BIST paths into the macros on their own. The enable
is left free in the other modes, and ``func`` therefore times the enable
flops themselves and both input sets of every collar. The collars inside the slices are timed by the
slice files, because the top sees the slices through their timing views.

``scan_en`` is held in every mode, with a different value in ``shift``.
Its own path to the scan flops is therefore never timed (section 8).

4 Top port budgets
==================

The top budgets are the specification's (Lescar-RNEQ interface, section
1). The table gives each budget and the time that it leaves inside the
block.

==================================================  =====  ===============  ========  ========  =======================================
Ports                                               Clock  Modes            Max (ps)  Min (ps)  Left inside the block
==================================================  =====  ===============  ========  ========  =======================================
``rx_data``, ``rx_valid``                           clk    func, mbist      400       0         570 ps to the input registers
``sym_data``, ``sym_valid``                         clk    func, mbist      500       0         470 ps from the clock to the east pins
AHB inputs, ``hresetn``                             hclk   func, mbist      1100      0         840 ps to the slave's registers
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``    hclk   func, mbist      1100      0         840 ps from the clock to the pins
``tms``, ``tdi``, ``scan_in``, ``scan_en``          tck    all              4500      0         5200 ps
``scan_out``                                        tck    all              4500      0         5200 ps
``tdo``                                             tck    all              4500      0         200 ps after the falling edge
every other port but the clocks and ``trst_n``      tck    shift, capture   4500      0         5200 ps
==================================================  =====  ===============  ========  ========  =======================================

``hresetn`` is released synchronously to ``hclk``, so it is an input on
``hclk`` with the AHB budget rather than an asynchronous port. ``rst_n`` in
``func`` and ``mbist`` and ``trst_n`` in every mode are asynchronous and are
bounded instead (section 6). In test mode the reset synchronizer and the
AHB slave's copy of the core reset are bypassed, and the tester drives
``rst_n`` in step with ``tck``.

Every budget counts from the mean arrival of its clock at the registers, as
the sign-off helper ``at_mean_arrival`` gives it. Before the clock tree it
counts from the ideal edge. The flow must therefore read the constraints
again after clock tree synthesis with ``::clock_tree_built`` set to 1,
before timing repair. Synthesis must be allowed to source the helper.

5 Slice port budgets
====================

5.1 Method
----------

Every slice input is launched by a top register and every slice output is
captured by a top register on the same core tree. Each such path has
970 ps (the period less the setup uncertainty), shared by the two levels.
Each side's need was estimated at the slow corner from the kit's Liberty
with the 5% derate, using the figures in the table below.

=========================================================  ===========
Item                                                       Delay (ps)
=========================================================  ===========
DFFHQNx1 clock to output                                   51
DLLx1 clock to output                                      47
Setup time of a flop                                       16
Buffer at a port                                           30
100 um of repeated signal wire (BUFx4 every 100 um)        80
Clock skew against the mean arrival, each side             30
=========================================================  ===========

The budget gives each side its own need and about half of what is left.
A slice input need is its port buffer, a short wire to the pin register,
setup and skew (90 ps). A slice output need is the clock to output, up to
140 um of wire inside the slice, the port buffer and skew (220 ps). The
top's needs are built the same way, with 190 ps for the threshold logic of
the slicer and 40 ps for the read data select of the capture unit.

5.2 Functional ports
--------------------

The table gives the top's end of each group, both needs, the budget and
what each side keeps beyond its need, all in ps.

==============================================  ===============================================  ========  ==========  ======  ==========  ============
Ports                                           Top end                                          Top need  Slice need  Budget  Spare, top  Spare, slice
==============================================  ===============================================  ========  ==========  ======  ==========  ============
``win_*`` in                                    window register below the slice                  120       90          500     380         380
``wgt_*``, ``cap_*``, ``bist_*`` in, ``rst_n``  one register for all slices, up to 300 um away   320       90          600     280         280
``soft_*`` out                                  slicer thresholds into the east output           470       220         600     130         150
                                                register, up to 290 um away
``cap_rdata`` out                               4:1 select into the capture read register,       330       220         500     170         250
                                                up to 300 um away
``bist_fail`` out                               BIST controller's fail flags, up to 300 um away  290       220         500     210         250
==============================================  ===============================================  ========  ==========  ======  ==========  ============

The soft values leave the least spare, because they cross the top and pass
the threshold logic in the same cycle. A transport register in the strip
fits within the latency reserve if the top misses this path.

Every minimum delay is 0. The fastest top launch (clock to output at the
fast corner, about 24 ps) roughly cancels the skew allowance, so the slice
closes hold against data that change at its mean clock edge.

5.3 Test modes
--------------

The paths of ``shift`` and ``capture`` are the same wires and gates, so the
functional budgets stay in ps while the period grows to 10000 ps. The
exception is ``rst_n``, which comes straight from the top pin through the
bypassed synchronizer. Its budget is the pin's 4500 ps plus up to 500 ps
across the top, 5000 ps in all.

5.4 Scan ports
--------------

Each chain enters the slice from a lockup latch in the top and leaves it
through a lockup latch in the slice. Both latches open on the falling edge,
which leaves half a cycle (470 ps) in ``func`` and ``mbist``.

=============  =========================================  ============  ========  ==========
Ports          Path                                       Counts from   Max (ps)  Min (ps)
=============  =========================================  ============  ========  ==========
``scan_in``    top head latch to the first chain flop     falling edge  150       0
``scan_out``   slice latch to the top tail register       rising edge   200       0
=============  =========================================  ============  ========  ==========

The top needs about 120 ps from its head latch to the pin, and the slice
has 320 ps from the pin to its first chain flop, so the top places its head
latches within about 50 um of the slice pins. On the way out, the top gates
each slice's ``scan_out`` with test mode before its tail, so in ``func`` and
``mbist`` the case analysis on test mode holds that path constant. The
slice's timing view models its end latch as passing data up to the closing
edge, which no half-cycle budget at the top could meet, and the path carries
nothing in those modes. In ``shift`` and ``capture`` it is timed over half
of the 10000 ps period.

6 Exceptions
============

The files contain no multicycle path, no false path inside one clock and
no clock group. The table lists every other exception beside the case
analysis of section 3. Each carries its reason in a comment right above it.

=====  ============  =========================================  ==============================  ===========================================
No.    Modes         Paths                                      Exception                       Reason
=====  ============  =========================================  ==============================  ===========================================
1      func, mbist   from ``rst_n``                             max 1000 ps, no hold check      asserted at once and released through a
                                                                                                two-flop synchronizer. The bound keeps the
                                                                                                release within one cycle at both stages
2      all           from ``trst_n``                            max 1000 ps, no hold check      clears the TAP at any time, and is
                                                                                                released while ``tms`` is high, which keeps
                                                                                                the TAP in Test-Logic-Reset
3      func, mbist   ``hclk`` to ``clk`` and back               max 1000 ps, no hold check      AHB handshake through two-flop
                                                                                                synchronizers, with address, data and
                                                                                                response held until the other side has
                                                                                                synchronized the request. The core
                                                                                                reset clears the slave's copy
                                                                                                (``u_ahb.u_core_reset_catch``) at once,
                                                                                                which releases on ``hclk`` ahead of a
                                                                                                two-flop synchronizer
4      func, mbist   ``tck`` to ``u_bist_start_sync``           max 1000 ps, no hold check      TAP BIST request through a two-flop
                                                                                                synchronizer
5      func, mbist   ``clk`` to the first stage of              max 1000 ps, no hold check      BIST done through a two-flop
                     ``u_bist_status_sync`` (done) and to the                                   synchronizer. The fail flags load while
                     12 fail flag registers ``bist_fail_tck``                                   the delayed done is low, so they have been
                                                                                                steady two ``tck`` periods when it rises
6      func, mbist   from ``scan_in``                           max 5500 ps, hold kept          feeds only the scan chains, deselected
                                                                                                here. The bound is the 4500 ps budget
                                                                                                plus one ``clk`` period
=====  ============  =========================================  ==============================  ===========================================

Every bound uses ``set_max_delay -ignore_clock_latency``. Each is one
period of the faster clock (``clk``), to which the ``scan_in`` bound adds
the port budget. No path joins ``hclk`` and ``tck`` in any mode, so they
need no exception.

Note that ``rst_n`` also reaches the whole core reset tree through the
bypass mux of the reset synchronizer, and the timer cannot see that test
mode blocks it. The first bound therefore covers that tree and the input of
``u_slicer.output_rst_n``, a register on ``clk`` from which the east output
registers take their reset. ``sym_data`` and ``sym_valid`` leave straight
from those registers, so the bound does not cover the east output paths.

7 Checks
========

Both levels pass the early sign-off run on synthesized netlists in all four
modes: the port budgets, the derates, the drivers and loads, the
constrained check (every path between clocks bounded, no unconstrained
endpoint) and the exception check (every exception has a reason). At the
top every bound of section 6 covers timed endpoints. The top was checked with the slices as hardened blocks and with
timing views written from the placed slice. Two settings of the sign-off
configurations follow from these files: the slice needs one port entry for
each budget of section 5, and the top needs one for ``hresetn``.

The following were not checked, because no layout existed yet: slack,
reference pins after the clock tree, paths through stitched scan chains, and
whether each case analysis matches a path in the final netlist.

8 Known limits
==============

The table lists the limits that verification must watch.

===================================  =====================================================================
Limit                                Effect
===================================  =====================================================================
``tdo`` budget                       The falling-edge flop has about 200 ps to the pin, so it must stand
                                     beside the pin with a short clock path.
East output reset                    The east output registers reset one ``clk`` edge after the core
                                     reset reaches ``u_slicer.output_rst_n``, so ``sym_*`` are zero one
                                     edge later than the rest of the core (the third edge after ``rst_n``
                                     falls). Their 470 ps to the pins carries no reset logic.
``scan_in`` hold in ``func``         The hold check from ``tck`` to the core latches stays, as sign-off
                                     requires of a clocked port. The inputs count from the TAP's own
                                     ``tck`` branch (about 130 ps), the chain heads sit on the core tree
                                     (about 460 ps), so the flow pads each ``scan_in`` net with about 20
                                     hold buffers.
TAP ports in ``shift``, ``capture``  ``tms``, ``tdi`` and ``tdo`` count from the mean of ``tck`` over the
                                     muxed trees, which lies about 380 ps after the TAP's branch. Their
                                     slack in these modes overstates the margin at the pins by that much,
                                     so the functional mode's ``tdo`` slack is the figure to quote. Sign-off
                                     holds the offset below 500 ps (port registers from the mean).
``scan_en`` never timed              It is held in every mode, so the tester must change it well away
                                     from a capture edge.
``trst_n`` without synchronizer      It reaches the TAP flops directly, so only its release with ``tms``
                                     high keeps the TAP safe.
Clock check of the open timer        It lists the registers behind the clock muxes as having two clocks
                                     in ``func`` and ``mbist``, although case analysis blocks ``tck`` in
                                     the timing itself.
Slice ``test_mode`` unloaded         The pin drives no logic in the slice yet, so its case analysis
                                     matches a path only once scan insertion uses it.
Clock gates in ``shift``             The open timer passes no edge through a clock gate whose test enable
                                     is held at 1, so it reports those registers as unclocked. Sign-off
                                     times them.
Output reference in the flow         The router times an output's reference pin as a capture clock, early
                                     and with reconvergence credit, and sign-off late without credit, so
                                     the flow reads output setup about 5% of the reference latency worse.
===================================  =====================================================================
