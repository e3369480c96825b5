.. ===========================================================================
.. interface.rst: ports, registers and resets of Lescar-RNEQ
.. ===========================================================================

==========================
Lescar-RNEQ interface
==========================

1 Top ports
===========

The top ``rneq_top`` has the ports below. Port budgets are given against the
clock named in the last column.

=========================  ====  =====  ====  ==========================================
Port                       Dir   Bits   Edge  Timing
=========================  ====  =====  ====  ==========================================
``clk``                    in    1      W     core clock, 1.0 GHz
``rst_n``                  in    1      W     core reset, active low, asynchronous
``rx_data``                in    192    W     input delay 400 ps on ``clk``
``rx_valid``               in    1      W     input delay 400 ps on ``clk``
``sym_data``               out   64     E     output delay 500 ps on ``clk``
``sym_valid``              out   1      E     output delay 500 ps on ``clk``
``hclk``                   in    1      S     fabric clock, 500 MHz, asynchronous to ``clk``
``hresetn``                in    1      S     fabric reset, active low, released on ``hclk``
``ahb_hsel``               in    1      S     1.1 ns on ``hclk``
``ahb_haddr``              in    12     S     1.1 ns on ``hclk``
``ahb_htrans``             in    2      S     1.1 ns on ``hclk``
``ahb_hwrite``             in    1      S     1.1 ns on ``hclk``
``ahb_hsize``              in    3      S     1.1 ns on ``hclk``
``ahb_hburst``             in    3      S     1.1 ns on ``hclk``, not used
``ahb_hprot``              in    4      S     1.1 ns on ``hclk``, not used
``ahb_hmastlock``          in    1      S     1.1 ns on ``hclk``, not used
``ahb_hready``             in    1      S     1.1 ns on ``hclk``
``ahb_hwdata``             in    32     S     1.1 ns on ``hclk``
``ahb_hrdata``             out   32     S     1.1 ns on ``hclk``
``ahb_hreadyout``          out   1      S     1.1 ns on ``hclk``
``ahb_hresp``              out   1      S     1.1 ns on ``hclk``
``tck``                    in    1      S     test clock, 100 MHz, asynchronous
``trst_n``                 in    1      S     TAP reset, active low, asynchronous
``tms``, ``tdi``           in    1 ea.  S     4.5 ns on ``tck``
``tdo``                    out   1      S     4.5 ns on ``tck``, launched on the falling edge
``scan_in``                in    16     S     4.5 ns on ``tck``
``scan_out``               out   16     S     4.5 ns on ``tck``, zero unless in test mode
``scan_en``                in    1      S     4.5 ns on ``tck``
=========================  ====  =====  ====  ==========================================

The unused AHB inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``) are
read by no logic.

2 Slice ports
=============

The slice ``rneq_slice`` has its pins on its south edge. All inputs are
sampled by a register at the pin and all outputs leave from a register,
except ``scan_*``, ``test_mode`` and ``bist_fail``.

=====================  ====  ============  ===================================================
Port                   Dir   Bits          Function
=====================  ====  ============  ===================================================
``clk``                in    1             core clock (``tck`` in scan modes)
``rst_n``              in    1             synchronized core reset, active low, synchronous here
``test_mode``          in    1             test mode, static in each mode
``scan_en``            in    1             scan shift enable
``scan_in``            in    4             chain inputs
``scan_out``           out   4             chain outputs, each from a lockup latch
``win_valid``          in    1             a window is on ``win_data``
``win_bank``           in    1             bank tag of the window
``win_capture``        in    1             capture tag of the window
``win_first``          in    1             first-word tag of a snapshot
``win_data``           in    6(D+9)        window sample i on bits 6i+5:6i
``soft_valid``         out   1             soft values are on ``soft_data``
``soft_capture``       out   1             capture tag, carried from the window
``soft_first``         out   1             first-word tag, carried from the window
``soft_data``          out   80            soft value y[j] on bits 10j+9:10j
``wgt_write``          in    1             write one weight
``wgt_bank``           in    1             bank written
``wgt_addr``           in    5             weight number k
``wgt_data``           in    4             weight value
``wgt_scale``          in    3             SCALE, static while windows flow
``cap_read``           in    1             read a capture memory
``cap_select``         in    1             0 for memory A, 1 for memory B
``cap_addr``           in    8             index
``cap_rdata``          out   64            read data, 3 cycles after ``cap_read``
``bist_enable``        in    1             collars own the memories
``bist_write``         in    1             write command
``bist_read``          in    1             read and compare command
``bist_data``          in    1             pattern bit, replicated over 64 bits
``bist_addr``          in    8             address of the command
``bist_clear``         in    1             clear the fail bits
``bist_fail``          out   2             sticky fail bit of memory A (bit 0) and B (bit 1)
=====================  ====  ============  ===================================================

A window sampled at the slice's pins on edge S gives its soft values on
``soft_data`` from edge S + 2D + 18 (24 cycles at D = 3). ``soft_valid``,
``soft_capture`` and ``soft_first`` repeat ``win_valid``, ``win_capture`` and
``win_first`` with that delay. The slice writes capture memories A and B for
each window with ``win_capture`` set, at an address that it loads with 0 on
``win_first`` and advances after each such window.

3 Register map
==============

The AHB port reaches the registers below. Every access is a 32-bit word
(``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0). Another size, an unaligned or
unmapped address, or a write to a read-only register gets an ERROR response.
Reads of unused bits return zero.

========  ==============  ======  ===========  ===============================================
Offset    Name            Access  Reset        Fields
========  ==============  ======  ===========  ===============================================
0x000     ID              RO      0x524E4551   block identifier
0x004     CONFIG          RO      0x50 + D     3:0 WARMUP_STEPS, 7:4 REVISION
0x008     STATUS          RO      0            see table below
0x00C     COMMAND         WO      0            one command bit per write, reads as 0
0x010     CONTROL         RW      0            0 AUTO_TRAIN
0x014     SCALE           RW      4            2:0 hidden shift s
0x018     IDLE            RW      2            3:0 idle flush count, 1 to 15
0x01C     LEVEL           RW      32           7:0 PAM4 target amplitude
0x020     LRATE           RW      14           4:0 learning-rate shift
0x024     THRESH_LO       RW      0x3C0        9:0 signed threshold (-64)
0x028     THRESH_MID      RW      0            9:0 signed threshold
0x02C     THRESH_HI       RW      0x040        9:0 signed threshold (64)
0x030     BIST            RO      0            0 busy, 1 done, 27:16 fail bit of memory 0 to 11
0x034     SNAPSHOT        RO      0            8:0 words tagged by the current snapshot
0x040     MEM_ADDR        RW      0            7:0 index, 11:8 memory number
0x044     MEM_DATA_LO     RO      0            bits 31:0 of the addressed word; a read fetches it
0x048     MEM_DATA_HI     RO      0            bits 63:32 of the word fetched by the last MEM_DATA_LO read
0x100+4k  MASTER[k]       RW      0            15:0 master weight k (0 to 21), signed
0x180+4k  WEIGHT[k]       RO      0            3:0 weight k of the active bank
========  ==============  ======  ===========  ===============================================

CONFIG is read-only and holds the depth D in WARMUP_STEPS and the
metal-programmable revision of the block in REVISION (section 8). Release
1.5 has D = 5 and revision 5, so CONFIG reads 0x55. Releases 1.2 to 1.4
read 0x25, 0x35 and 0x45.

The STATUS fields are listed below.

=====  ==================  ===========================================================
Bit    Name                Meaning
=====  ==================  ===========================================================
0      SNAP_BUSY           a snapshot waits for a drain, tags words or completes writes
1      SNAP_VALID          a complete snapshot is held
2      SNAP_ABORTED        the last snapshot was aborted. Cleared when a SNAPSHOT is
                           accepted
3      TRAIN_BUSY          set from the start of training to the end of its drain.
                           Clear while an AUTO_TRAIN snapshot captures
4      TRAIN_DONE          training ended with a load since the last SNAPSHOT
5      ACTIVE_BANK         the bank that the next accepted word uses
6      SWITCH_BUSY         a load, switch or drain is in progress
8:7    OWNER               owner of the master weights: 0 none, 1 trainer, 2 AHB.
                           Returns to none one cycle after SWITCH_BUSY falls at the
                           end of a drain
9      BIST_BUSY           a BIST run is in progress
10     BIST_DONE           a BIST run has ended since reset
11     BIST_FAIL           some fail bit is set
12     CMD_REFUSED         the core answered the last COMMAND write with ERROR
=====  ==================  ===========================================================

CMD_REFUSED holds the outcome of the last COMMAND write that reached the
core. It is set when the core answers a COMMAND write with ERROR and cleared
when the core accepts one with OKAY, and ``rst_n`` clears it. The bit
follows the response one ``clk`` cycle after the response is registered, so
any later access sees it. Reads of STATUS leave it unchanged. Firmware
behind a bridge that turns ERROR into an imprecise fault, or a driver that
polls eight lanes, can read it to find the lane that refused a command.

Only refusals by the core set CMD_REFUSED. The ERROR that the AHB slave
gives on its own while the core is in reset (section 6) does not reach the
core and does not set the bit, and neither do unaligned or wrong-size
accesses, which the slave refuses before they cross. A refused COMMAND
write whose request crossed to the core before ``hresetn`` was asserted
still sets it, because that access completes in the core whole (section
6).

The COMMAND bits are listed below. A write with no bit, several bits or a
bit above 4 set gets an ERROR response and does nothing.

=====  ==========  =====================================================================
Bit    Name        Action, and the cases that get an ERROR response
=====  ==========  =====================================================================
0      SNAPSHOT    start a snapshot. ERROR while a snapshot, training or BIST runs, and
                   with AUTO_TRAIN set while AHB owns the master weights
1      ABORT       abort a running snapshot. No effect when none runs
2      TRAIN       train on the held snapshot. ERROR without a valid snapshot, while
                   training or BIST runs, or while AHB owns the master weights
3      COMMIT      load the master weights and switch. ERROR while the trainer owns the
                   master weights or while a load, switch or drain is in progress.
                   Clears SNAP_VALID
4      BIST        start a BIST run. ERROR while a snapshot, training or BIST runs
=====  ==========  =====================================================================

A MASTER[k] write gets an ERROR response while the trainer owns the master
weights, or while a COMMIT is in progress. A MEM_DATA_LO read gets an ERROR
response while SNAP_BUSY, TRAIN_BUSY or BIST_BUSY is set (also while a
snapshot waits for a drain and in its last 64 cycles), or when MEM_ADDR
names a memory above 11. An IDLE write whose bits 3:0 are zero gets an
ERROR response. A MASTER[k] write takes bits 15:0 and ignores the rest, and
a read returns the weight in bits 15:0 with zeros above. ``sym_data`` is
zero whenever ``sym_valid`` is low. TRAIN_DONE is set when the trainer's
drain ends and cleared by SNAPSHOT. BIST_DONE stays set once a run has ended
since reset. The done bit of the BIST register clears when a run starts and
sets when it ends, and its fail bits keep the previous run's result until
then. A TAP BIST start is ignored while a snapshot, training or BIST runs,
or when an AHB SNAPSHOT, TRAIN or BIST command is decoded in the same cycle,
and a TAP start that lands during a MEM_DATA_LO read makes that read get an
ERROR response. A MEM_DATA_LO read that gets an ERROR response leaves
MEM_DATA_HI unchanged.

4 Requests that meet
====================

The table gives the outcome where two requests can meet on one register,
memory or resource.

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
AHB memory read against capture                    ERROR on the read; capture goes on
AHB memory read against training                   ERROR on the read; training goes on
AHB memory read against BIST                       ERROR on the read; BIST goes on
Bank switch against snapshot                       the switch waits until the snapshot is complete or
                                                   aborted; a snapshot waits for a switch to drain
BIST against capture                               BIST start gets ERROR (AHB) or is ignored (TAP)
BIST against training                              as above
TAP BIST_RUN against AHB BIST in the same cycle    one run starts; the AHB access gets OKAY if it is
                                                   decoded first, else ERROR; the TAP request is ignored
                                                   while a run is busy
AHB COMMIT against trainer load                    ERROR on COMMIT while the trainer owns the weights
AHB MASTER write against training                  ERROR on the write; the master weight is unchanged
Second COMMIT while a COMMIT is in progress        ERROR on the second
Idle flush against a running snapshot              the snapshot is aborted
=================================================  ==================================================

5 AHB-Lite slave
================

The slave accepts a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high at an ``hclk`` edge. It takes write data in the
first data-phase cycle. Each accepted transfer crosses to the core domain by
a four-phase request and acknowledge handshake with two-flop synchronizers
on each side, and ``ahb_hreadyout`` stays low until the acknowledgement. An
OKAY response ends with ``ahb_hreadyout`` high and ``ahb_hresp`` low. An
ERROR response takes two cycles with ``ahb_hresp`` high, the first with
``ahb_hreadyout`` low. ``ahb_hreadyout`` is high outside the slave's data
phases. The address, write flag and write data that cross are held in
registers that are not reset and that load only while both the request and
the synchronized acknowledgement are low.

6 Resets
========

Each domain has its own active-low reset. The table gives what each reset
alone does at the ports.

===========  ==================================================================================
Reset        Effect at the ports
===========  ==================================================================================
``rst_n``    Asserted asynchronously, released through a two-flop synchronizer on ``clk``.
             While low and for two ``clk`` edges after it rises, no word is accepted. It clears
             the pipeline, windows, capture, trainer, BIST results, both banks, the master
             weights and every register. The first word accepted is the one sampled on the
             third ``clk`` edge after ``rst_n`` rises. An AHB access that the core has not
             answered when ``rst_n`` falls ends with ERROR, and one that it has answered can
             still end with OKAY up to two ``hclk`` cycles after the fall. The accesses that
             follow get an ERROR response without waiting for the core, and one whose address
             phase is sampled from the third ``hclk`` edge after the fall gets its two-cycle
             ERROR response at once (from the fourth edge when the fall comes within a setup
             time of an ``hclk`` edge). This holds for a pulse of any length, also one that
             falls and rises between two ``hclk`` edges, because the core reset clears the
             slave's copy of it at once. The slave serves every
             transfer whose address phase is sampled from the sixth ``hclk`` edge after the
             second ``clk`` edge after ``rst_n`` rises. ``sym_valid`` and ``sym_data`` change
             only at ``clk`` edges. One register of the output stage
             (``u_slicer.output_rst_n``) takes the core reset at a ``clk`` edge, and the 65
             east output registers and the three threshold registers take its copy together at
             the next edge. Both outputs are therefore zero from the third ``clk`` edge after
             ``rst_n`` falls (the second when the fall leads the first edge by more than the
             reset path's delay) until the first word's decisions. A word that leaves with
             ``sym_valid`` high before then carries all its decisions, and the rule of section
             3 for ``sym_data`` holds throughout.
``hresetn``  Must be released synchronously to ``hclk``, as AHB-Lite requires. It resets the
             slave synchronously: while it is low ``ahb_hreadyout`` is high, ``ahb_hresp`` is
             low and ``ahb_hrdata`` is zero from the next ``hclk`` edge. A transfer presented
             in the first cycle after it rises is accepted. The core domain is not reset. An
             access whose request had crossed before the reset completes in the core whole, and
             one that had not crossed is dropped whole.
``trst_n``   Asserted and released asynchronously, also with ``tck`` stopped. It puts the TAP
             in Test-Logic-Reset with IDCODE selected and test mode off. Core and fabric logic
             go on.
===========  ==================================================================================

7 Test access
=============

7.1 TAP
-------

The TAP has a 4-bit instruction register. After Test-Logic-Reset it holds
IDCODE. Test mode is on exactly while the instruction register holds
SCAN_MODE. ``tdo`` changes on the falling edge of ``tck`` and is low outside
the Shift-IR and Shift-DR states and while ``trst_n`` is low. BIST_RUN
raises a request at Update-IR that falls at the next Capture-IR or at a TAP
reset, and the core starts a run on its rising edge.

===========  ======  ==========  =========================================================
Instruction  Code    Data reg.   Function
===========  ======  ==========  =========================================================
IDCODE       0001    32 bits     reads 0x5A5C0001 (version 5, part 0xA5C0, maker field 0)
SCAN_MODE    0100    1 bit       bypass register; holds the block in test mode
BIST_RUN     0101    1 bit       bypass register; Update-IR starts a BIST run if none runs
BIST_STATUS  0110    13 bits     bit 0 done, bits 12:1 fail bits of memories 0 to 11,
                                 both taken into ``tck`` from the BIST register
BYPASS       1111    1 bit       bypass register; every unused code also selects it
===========  ======  ==========  =========================================================

BIST_STATUS bit 0 behaves as the done bit of the BIST register. It crosses
into ``tck`` through a two-flop synchronizer and one more register, so it
rises about three ``tck`` cycles after a run ends. The fail bits are loaded
into ``tck`` while that delayed done is low and held while it is high, so a
read that shows done shows the fail bits of the run that ended. While done
reads 0 they follow the fail bits of the BIST register, which keep the
previous run's result (zero after ``rst_n``) until the run ends.

7.2 Memory BIST
---------------

A BIST run applies March C- to all twelve memories in parallel at the core
clock, with solid all-zero and all-one words: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0). It takes about 2,600 cycles, and each
memory's fail bit is set if any of its reads differs. A run overwrites all
capture data and clears SNAP_VALID, and it leaves the SNAPSHOT count
unchanged. Functional capture is held off during a run, and equalization
goes on.

7.3 Scan
--------

The 16 scan chains shift on ``tck`` in test mode with ``scan_en`` high.
Chain j runs from ``scan_in[j]`` through a top head segment, a lockup latch,
chain j mod 4 of slice j/4, a lockup latch and a top tail segment to
``scan_out[j]``. ``scan_out`` is the AND of the tail's last flop and test
mode. In test mode every core and fabric clock tree carries ``tck``, and the
reset synchronizers are bypassed.

8 Revision
==========

The block carries a 4-bit revision, read in REVISION (CONFIG bits 7:4) and
in the version field of IDCODE (bits 31:28). Bits 27:0 of IDCODE do not
depend on it. Each revision bit has its own pair of kit tie cells in
``rneq_top``, a tie-high and a tie-low cell (``u_revision.g_bit[k].u_high``
and ``u_low``), and the bit's net is connected to one of them. Synthesis
keeps both cells, the unused one too. A metal-only change can therefore
alter the revision, one tie-cell pair a bit, by moving that net to the
other cell of the pair. The base layers stay the same.

The values read in each release are listed below. Releases 1.0 and 1.1 have
no REVISION field, so CONFIG bits 7:4 read as zero there, and their IDCODE
holds a fixed version 1.

=======  ========  ==========  ======
Release  Revision  IDCODE      CONFIG
=======  ========  ==========  ======
1.0      none      0x1A5C0001  0x05
1.1      none      0x1A5C0001  0x05
1.2      2         0x2A5C0001  0x25
1.3      3         0x3A5C0001  0x35
1.4      4         0x4A5C0001  0x45
1.5      5         0x5A5C0001  0x55
=======  ========  ==========  ======

Release 1.3 was made by a metal-only fix of the release 1.2 layout of the
top, in which the V1 via of revision bit 0 moved from its tie-low to its
tie-high cell (*Lescar-RNEQ hand-off set*, section 7.4). Releases 1.4 and
1.5 have new base layers, because the top is synthesized and laid out anew
in each, so their revisions are set in the RTL and not by a metal fix.
