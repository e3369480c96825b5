.. ===========================================================================
.. r16_test_clock.rst: a tck branch of its own for the TAP
.. ===========================================================================

=======================================
R16 A tck branch of its own for the TAP
=======================================

1 Cause
=======

``tck`` reaches the TAP, the status synchronizer ``u_bist_status_sync``
(the head of chain 2) and the lockup latch ``scan_lockup_2_0`` directly,
and the core and fabric trees through the clock muxes. The tree builder
balanced the direct registers against the muxed trees, so in functional
mode, where they run on ``tck`` alone, they sat behind a chain of about 15
buffers. Its report in R10:

.. code-block:: text

   Clock net "tck" has 77 sinks.
   Latency 109.8 - 560.9 ps, skew 451.1 ps, largest slew at a register 23.7 ps

2 Change
========

Before the tree is built, the 69 clock pins that ``tck`` reaches directly
move to ``clkbuf_tap_root``, whose input stays off the pin while the other
trees are built. The buffer then joins the pin beside the root of ``tck``'s
tree and its net gets a tree of its own. The muxed trees stay balanced
against each other for shift and capture, and chain 2 leaves the branch
only through ``scan_lockup_2_0``, which opens on the low phase of ``tck``.

3 Result
========

The trial ran the clock tree, route and final stages of the top on the
placed and stitched database of R10, with the scenes of R15, and was timed
by ``signoff run --only slack,clocks``. Insertion delay and skew are the
tree builder's, at the slow corner.

==========================================  ========================  ========================
Figure                                      Before (R10, R12)         After (trial)
==========================================  ========================  ========================
``tck`` tree, sinks and latency             77 sinks, 110 to 561 ps   2 mux inputs, 113 to 408 ps
TAP branch, sinks and latency               on the tree above          75 sinks, 69 to 95 ps
``clk`` tree, latency and skew              245 to 463 ps, 217 ps     unchanged
``hclk`` tree, latency and skew             133 to 135 ps, 2.3 ps     unchanged
``tdo`` setup, func SS                      +66.5 ps                  over +55 ps
``tdo`` setup, shift and capture SS         +87.7 ps                  +490.0 ps
shift hold, FF                              +14.8 ps                  +15.1 ps
``tck`` port registers from the mean,       29 ps (at most 500)       377 ps (at most 500)
shift SS
hold buffers at the clock tree stage        1,563                     2,021
==========================================  ========================  ========================

In shift the TAP's registers now lie 377 ps before the mean arrival of
``tck``, which sign-off allows up to 500 ps. The functional ``tdo`` slack
was below the worst functional output (+55.3 ps on ``sym_data[15]``) and is
not printed by the check. Flat timing was not run on the trial. The
figures of the full rebuild are in R20.

The tree stage added 458 more hold buffers and route repair fewer, and the
total fell (R15). Where the extra buffers at the tree stage went was not
analysed. In test modes the TAP's request into ``u_bist_start_sync`` now
launches about 350 ps before its capture, which hold repair pads.

4 Full rebuild
==============

The clean rebuild of R20, with the pin order of R13, gives the figures
below. The insertion delays are the tree builder's at the slow corner, the
slack figures sign-off's (R20) and flat timing's on the same layouts.

==========================================  ========================  ========================
Figure                                      R10 layouts, R12          R20
==========================================  ========================  ========================
``clk`` tree latency and skew               245 to 463 ps, 217 ps     256 to 468 ps, 211 ps
``hclk`` tree latency and skew              133 to 135 ps, 2.3 ps     110 to 114 ps, 4.1 ps
``tck`` tree                                77 sinks, 110 to 561 ps   2 mux inputs, 93 to 398 ps
TAP branch                                  on the ``tck`` tree       76 sinks, 66 to 83 ps
``tdo`` setup at sign-off, func SS          +66.5 ps                  +104.9 ps
``tdo`` setup at sign-off, shift SS         +87.7 ps                  +487.6 ps
``tdo`` setup in flat timing, func SS       +17.8 ps (worst path)     +92.4 ps
shift hold at FF                            +14.8 ps                  +12.9 ps
``tck`` port registers from the mean,       29 ps (at most 500)       362 ps (at most 500)
shift SS
==========================================  ========================  ========================

In ``func`` the mean of ``tck`` is now the TAP branch's own (134.6 ps at
SS), so the functional ``tdo`` figure is the margin at the pin. In shift
the figure counts from the mean over the muxed trees, 360 ps later, which
*Lescar-RNEQ timing constraints*, section 8, states.

