Verification
============

The macro is verified by one self-checking testbench, ``slc_tb`` in ``tb/slc_tb.sv``, written from the
specification and the interface description. It instantiates ``slc`` as ``dut`` with its default
parameters, and the sign-off command runs it in the simulator once for each run below. Each run ends
with ``BENCH PASS`` only when every check passed, and otherwise prints ``BENCH FAIL`` with the reason
and the first mismatches, with their frame, line, column and values.

Clocks and stimulus
-------------------

``pix_clk`` takes its period from ``+period_ns`` (8 ns), and ``apb_clk`` runs at 20 ns with a phase of
7.3 ns, so that the two clocks never share an edge. The lead stream carries frame *f* of a case at the
real timing (800-cycle lines, 640 beats, 520 lines), and the lag stream carries the same frame 72 lines
later. Some runs drop TVALID inside lines at random, always leaving four idle cycles after a lag TLAST.
Taps are written over APB and committed before the first lead TUSER. The west APB port is driven by
the bench, and a model of the east neighbour answers the other instance's addresses with zero to three
wait states and with errors, and drives noise on its return otherwise.

Checks
------

Every lag beat is expected at the output a fixed number of cycles later, with its TUSER and TLAST and
with every gap kept. The latency is taken from the first beat and must be the four cycles of the
specification; a beat late, early, missing or extra is a mismatch. The expected data of a corrected
beat is ``sat(lag - U(y,x), 16)``, where the bench forms ``U`` from the scaled stray map of the frame
with the specification's upsampling rule. Beats of unpaired or faulty frames, beats outside a frame
and beats after a fault must leave unchanged. During a pixel reset ``out_tvalid`` must be low, and beats
in the reset synchronizer's window after it may be dropped. ``fsync_e`` must follow ``fsync_w`` one
cycle later, and the east request must equal the west request at every ``apb_clk`` cycle.

After each frame the bench pulses ``fsync_w`` and reads ``SCALE`` and ``STATUS``, which must equal the
fitted scale and the sticky status bits of the model. ``ROW_CYCLES`` is read at the end of the frame
runs. It must exceed the 2,560 MAC cycles of a row and stay within 3,200 in ``workload``, and lie
between 2,560 and 3,200 in ``fit``. Since the monitor counts from each row's due time, the same lead
traffic must give the same value wherever it falls against the pixel reset.

Runs
----

=================  ====================================================================================  ===========
Run                What it covers                                                                        Review
=================  ====================================================================================  ===========
``workload``       two paired frames of ``workload`` back to back at the real timing, every              1, 3, C
                   beat checked; the fit of each frame; prints ``FIGURE frame_cycles``,
                   ``FIGURE latency_cycles`` and ``FIGURE row_cycles``; the activity for power
``registers``      register map and reset values, wait states, PSLVERR on read-only, unmapped            7
                   and absent-rank offsets, every pending tap, refused writes while a commit is
                   armed, an APB reset that withdraws it, the snapshot taken at frame sync, the
                   other instance through the feedthrough, the frame-sync chain, scan feedthrough;
                   in shift mode with both clocks at 40 ns, flushes of 2,048 cycles with ``a5``
                   and ``5a`` on ``scan_in_w``, each chain's length measured twice in opposite
                   launch orders, and each lockup latch moving ``scan_out_e`` only while its
                   chain's clock is low; both resets after scan, which restore the reset values
``resets``         instance 1; each reset alone and both together in mid-traffic, the first              7, 8
                   access after each reset at both instances, pixel-domain reads during a pixel
                   reset, and resets of minimum length in each cycle of a readback and of a
                   commit write and its request crossing
``fit``            zero taps out of reset with a commit at line 30 (the next frame keeps scale           4, 6
                   zero), fits saturating at N >= 4D and N <= -4D, a centre-only kernel with
                   D = 0 that keeps the scale, a frame corrected with a saturated scale, and
                   CTRL.CORR_EN low
``faults``         lead short and long lines, a misplaced lead TUSER, a lost lead frame, lag             2, A
                   short and long lines and a misplaced lag TUSER, each followed by paired frames;
                   a lag frame that stops after line 99 while its lead frame is whole, and a
                   stray lead beat in that frame's long blanking while its fit divides, followed
                   by a frame checked in full with the scale fitted on all 556 bins
``commit``         probe frames that show stray rows 0 and 1: CTRL.FIT_EN and CTRL.CORR_EN,              1, 6, 8, B
                   commits from 5 cycles before to 5 cycles after the lead TUSER, APB resets
                   around row 0 of a frame with an armed commit, an APB reset between the TUSER
                   and row 0 followed by new tap writes, and pixel resets released at lead lines
                   0, 20 and 60 with a commit armed; a pixel reset while the acknowledge of a
                   loaded commit is high, after which the commit stays armed and loads at the
                   next row 0, and a frame of ``clip`` and lag lines 0 to 99 of the next checked
                   with those taps
``late``           lead lines of 640 cycles, so that stray rows queue; ``ROW_CYCLES`` must               3
                   exceed 3,200, and the same frame after a pixel reset, four cycles later
                   against it, must give the same value
=================  ====================================================================================  ===========

The seven runs simulate about 65 ms of pixel time together: 23 ms in ``commit``, 17 ms in ``fit``,
15 ms in ``faults``, 7 ms in ``workload``, 3 ms in ``late`` and under half a millisecond in ``registers``
and ``resets``. The simulator that the sign-off command uses runs 1 to 2 ms of it per second, depending
on the load of the host, so the runs take 33 to 60 seconds. Each run has a watchdog on the pixel cycle
count.

The apb clock stands still in ``commit`` from lead line 56 of a frame with an armed commit until the
pixel reset at line 66 asserts, so the request is still armed when the reset drops the acknowledge.
The clocks are asynchronous and the handshake is four-phase, so a pause of one clock changes no
outcome that the specification gives.

The lead frame of ``faults`` whose lag frame stops is 552 lines long, so that row 119, which falls due
on the cadence about 60 lines after line 479, and the fit's divider end before the next TUSER. A single
lead beat 50,745 cycles after the last beat of line 479 reaches the sequencer 24 cycles after the last
stray bin of row 119 has left the row engine and 25 cycles before the scale is stored (measured on the
RTL). The fit window has closed, so the scale of that frame must apply to the next one, as the case
``late_fault`` gives it. A copy of the RTL whose fit window stays open past row 119 fails the run
(SCALE reads ``ef62f93e`` against ``eee0f8b3``).

A probe frame is lines 0 to 75 of a lead frame and lines 0 to 3 of its lag frame. The next probe's
TUSER cuts it short, so it never completes a fit and every probe runs with the scale fitted on the
whole frame before them. Its lag lines use stray rows 0 and 1 only, under taps A (the case's taps) or B
(all zero); a mixed kernel matches neither. A commit more than two pixel cycles before the TUSER must
apply to that frame, and one more than two cycles after it to the next frame.

Release 1.3
-----------

Release 1.3 keeps the locked bench and adds two runs in a patched copy of it. ``eco/eco2_tb.patch`` is
applied by ``make eco2-tb`` to ``build/eco2/tb/slc_tb.sv``, and the seven runs above are unchanged in
it. The runs follow the interface description (Gaps in the lag stream, Framing, Pairing, Output stream,
Fit and readback). Each run first streams a whole lead frame on 700-cycle lines, which starts every
row when it falls due and gives the fitted scale that makes the later stray maps nonzero. Every lag beat
is checked against the rows that the interface leaves in the correction buffer.

==============  =============================  ===========================================================
Run             Plusargs                       What it drives and checks
==============  =============================  ===========================================================
``gaps``        ``+test=gaps``                 Lag frame 1 has gaps of 1,022, 1,023 and 1,611 cycles before
                                               beat 320, before a TLAST and between two lines, gaps of
                                               8,191 cycles after the TUSER beat, before beat 320, before a
                                               TLAST and between two lines, and gaps of 1,022, 1,023, 1,611
                                               and 65,534 cycles in line 479. Every beat must be corrected
                                               and STATUS must show no ``ROW_MISSING``. A gap of 65,535
                                               cycles before beat 400 of line 479 follows, and the rest of
                                               the line must leave unchanged with ``ROW_MISSING``. Frame A
                                               is then cut short, with a gap of 1,611 cycles after the lag
                                               TUSER beat, and lag frame B starts 8,199 cycles after the
                                               last beat of lag A. Its line 0 must be corrected from beat
                                               0. Lag frame 2 has gaps of 8,192 cycles after the TUSER
                                               beat, before beat 320 and before a TLAST, after which the
                                               rest of the line must leave unchanged, and between two
                                               lines, after which the whole next line must. A gap of 5,000 cycles
                                               between lines 101 and 102 must leave beats 0 to 5 of line
                                               102 corrected, row 25 as zero from column 2 on and in lines
                                               103 to 105, and a gap of 40,000 cycles before beat 320 of
                                               line 479 must correct beats 320 to 325, take column 82 as
                                               zero from beat 326 and leave the data unchanged from beat
                                               330, while lead frame 3 overwrites row 119. Frame 4 is cut
                                               short like frame A, and lag frame 5 starts 8,198 cycles after
                                               the last beat of lag 4. Beats 0 to 9 of its line 0 are
                                               checked for TVALID, TUSER and TLAST only, and the beats
                                               from 10 on must be corrected
``tuser_last``  ``+test=tuser_last``           Lead frame 1 is whole, a commit is armed during it, and a
                ``+cases=tests/eco2``          lead TUSER with TLAST (frame x) follows in line 481 while
                                               its rows 105 to 119 are due. Frame 2 starts 416,000 cycles
                                               after frame 1, and the lag stream replays every lead beat 72
                                               lines later, frame x as a lag TUSER with TLAST. Lag frame 1
                                               must be corrected to its end, lines 418 to 479 included.
                                               SCALE must read the scale fitted on frame 1 after its fit,
                                               the commit must stay armed through the TUSER of frame x and
                                               load at row 0 of frame 2, and the whole lag frame 2 must be
                                               corrected with the new taps and the scale of frame 1.
                                               Frame 3 ends in a short line in line 172 and the same beat
                                               follows in line 174, and lag frame 4 must pair with frame 4.
                                               Frame 4 ends in a misplaced TUSER with TLAST in line 172,
                                               and lag frames 3 and 4 must take rows 28 and up as zero.
                                               STATUS must never show ``LAG_UNPAIRED``
==============  =============================  ===========================================================

Frame timing is shortened in three places to keep both runs near 11 s, besides the first frame on
700-cycle lines. In ``gaps`` frames A, B and 4 are cut short, each a lead frame of 76 lines that the
next lead TUSER faults after its rows 0 to 3 have started, and a lag frame that stops after line 65
(line 60 for lag frame B, so that lag frame 2 at nominal timing finds its line 0). Lead frame 3 of
``gaps`` has 76 lines and no lag frame, because after a gap of 40,000 cycles in line 479 no lag frame
can start within the window of Stray rows. In ``tuser_last`` frame 4 starts in line 188 of the faulty
frame 3. The case of the Framing table (frames 1, x and 2) runs at nominal timing. For each gap of
8,191 cycles or more the lead stream stops in the same cycle and for as long, so that the rows stay in
the buffer. Lines 106 to 124 of lag frame 2 in ``gaps``, which start up to 4,840 cycles late after the
gap of 5,000 cycles and read rows on both sides of their overwrite, are checked for TVALID, TUSER and
TLAST only. ``gaps`` clears ``CTRL.FIT_EN`` during frame 2, so that frames 4 and 5 keep the map of
frame 2, and takes ``stray`` from ``tests/cases``. The case
``tuser_last`` in ``tests/eco2`` has lead faults in frames 1 (the TUSER with TLAST, whose fit stands),
3 and 4. Its expected files come from the model patched with ``eco/eco2_model.patch`` (``make
eco2-cases``, checked by ``make eco2-cases-check``).

``make bench-eco2-new`` builds the patched bench in the sign-off simulator on ``ECO2_BENCH_RTL``
(default ``build/eco2/rtl/slc_eco2.f``) and runs both runs, and ``make bench-eco2-netlist`` runs them
in the four-state simulator on ``ECO2_BENCH_NETLIST`` with the kit's cell models. ``make
eco2-bench-seen-to-fail`` passes only when both runs end with ``BENCH FAIL`` on release 1.2's RTL and
on its layout netlist. ``make bench-eco2-locked`` runs the seven locked runs of the low-power design
list with the locked bench on the ECO's RTL list. In ``make bench-eco2-new`` ``gaps`` simulates
13.4 ms of pixel time in 5.9 s, and ``tuser_last`` 12.2 ms in 5.4 s.

=======================  ==========================================================================
Design                   Result
=======================  ==========================================================================
release 1.2, RTL         ``gaps`` fails at pixel cycle 406,337, beat 1 of lag line 0 of frame 1 left
                         unchanged after the gap of 8,191 cycles. ``tuser_last`` fails at 732,545,
                         beat 0 of lag line 418 of frame 1, which reads the abandoned row 105 as zero
release 1.2, netlist     the same failures at the same cycles
release 1.3, RTL         both runs pass, and so do the seven locked runs
release 1.3, netlist     not run, since the ECO's layout netlist was not yet written
=======================  ==========================================================================

A scratch copy of the bench, in which a plusarg changes one expectation of lag frame 5 in ``gaps``,
was run on release 1.3's RTL to see the new checks fail. Expecting line 0 corrected from beat 0 fails
at pixel cycle 1,669,663 on beat 0, which leaves unchanged (``out b1e0c568, expected b660ca4f``), so a
lag TUSER 8,198 cycles after the cut frame is too early for the RTL. Expecting the beats from 10 on to
leave unchanged fails at pixel cycle 1,669,673 on beat 10, which is corrected.

The locked ``registers`` and ``resets`` runs send a single lag beat with TUSER and TLAST before any
lead frame and expect ``LAG_UNPAIRED``, which release 1.3 sets because the beat finds no lead frame
that can be paired (Pairing). These two are the locked runs whose outcome changed. They failed on the
ECO's RTL before that rule was added, at "STATUS after framing faults" (0x30 where they expect 0x70),
and they pass now. In ``tuser_last`` every lag TUSER with TLAST finds a lead frame that can still be
paired (frame 2 for the replay of frame x, frame 4 for the beat after frame 3, and the frame that the
misplaced TUSER opens for its own replay), so ``LAG_UNPAIRED`` must stay clear there. The locked
``commit`` run, whose probe frames start the next lag TUSER 57,760 cycles after a cut lag frame,
passes since recovery takes at most 8,199 cycles.

``ROW_MISSING`` is already set by the gap of 65,535 cycles in frame 1 when lag frames B and 5 run, so
``gaps`` cannot show whether line 0 of either sets it. The interface description requires neither
for lag frame 5, and for lag frame B the bit is left unchecked.

Release 1.4
-----------

Release 1.4 adds seven runs to release 1.3's bench in a further patched copy. ``eco/eco3_tb.patch`` is
applied by ``make eco3-tb`` to ``build/eco3/tb/slc_tb.sv``, and the nine runs above are unchanged in
it. Each run drives the input of one fault of release 1.3 and checks the outcome that the interface
description gives (Where requests meet, Read data, Resets, Framing, Stray rows, Gaps in the lag
stream, Output stream, Fit and readback). The runs keep going past a data mismatch so that each ends
at the check that names its fault.

==================  ============================  ======================================================
Run                 Plusargs                      What it drives and checks
==================  ============================  ======================================================
``apb_reset_hold``  ``+test=apb_reset_hold``      A TAP write whose setup phase ends while ``apb_rst_n``
                                                  is low must complete at the fourth ``apb_clk`` edge
                                                  after the release with the tap's old value as PRDATA,
                                                  and the tap must then read the new value. A TAP write
                                                  refused by an armed commit, whose setup phase ends
                                                  24.7 ns before row 0 of the frame that loads the
                                                  commit and which meets an APB reset 20 ns before that
                                                  row 0, must leave the committed set to load whole; it
                                                  then completes without PSLVERR, COMMIT reads 0 and the
                                                  pending tap holds the new value
``lag_fault_open``  ``+test=lag_fault_open``      Lag frame 0 ends in one beat without TUSER or TLAST
                                                  (an extra line) 2,161 cycles before the TUSER of lag
                                                  frame 1, and lag frame 1 faults in a short line in
                                                  line 40 and stops in line 60 without TLAST. Lines 0 to
                                                  3 of lag frames 1 and 2 must be corrected from beat 0,
                                                  and STATUS must show ``LAG_FAULT`` and no
                                                  ``ROW_MISSING``
``lag_four_idle``   ``+test=lag_four_idle``       Lead frame 1 opens five cycles after the last TLAST of
                                                  a 480-line frame 0, so that lag frame 1 starts after
                                                  exactly four idle cycles. Lines 0 to 3 of lag frame 1
                                                  must be corrected from beat 0 without ``ROW_MISSING``
``tuser_tail``      ``+test=tuser_tail``          Lead frame 1 opens two idle cycles after line 479 of a
                    ``+cases=tests/eco3``         480-line frame 0, and SCALE and STATUS read 50,811
                                                  cycles after that TLAST must show frame 0's fit and no
                                                  ``ROW_ABANDONED`` or ``ROW_MISSING``. A TUSER with
                                                  TLAST then follows line 479 of frame 1 at T+1, and lag
                                                  frame 1 must be corrected to its end and frame 1's fit
                                                  must stand
``short_blank``     ``+test=short_blank``         Frames of 480 lines at 720-cycle lines, each next TUSER
                    ``+cases=tests/eco3``         in the cycle in which line 480 would start, with the
                                                  lag stream 72 lines behind. Every beat of lag lines 418
                                                  to 479 must use rows 105 to 119 as the cadence has
                                                  written them; rows 112 to 118 may each be computed or
                                                  abandoned, the same for the whole frame, and row 119
                                                  is abandoned. Lines 0 to 13 of lag frame 2 must be
                                                  corrected, with ``ROW_ABANDONED`` set
``fit_drain``       ``+test=fit_drain``           The same at 760-cycle lines, where row 0 of frame 2
                    ``+cases=tests/eco3``         falls due while row 119 of frame 1 is in the engine.
                                                  Rows 105 to 119 must all be written, SCALE must read
                                                  frame 1's fit, and lines 0 to 13 of lag frame 2 must be
                                                  corrected with it
``row0_bound``      ``+test=row0_bound``          Frame 0 at nominal timing, frame 1 416,000 cycles later
                                                  at 750-cycle lines without blanking, and frame 2's
                                                  TUSER 23 cycles after line 480 of frame 1 would start,
                                                  so that row 0 of frame 2 falls due 23 cycles after row
                                                  119 of frame 1. After a frame sync SCALE must read
                                                  frame 1's fit, ROW_CYCLES must lie from 5,423 (the row
                                                  start, follow and write times of Stray rows) to 5,445,
                                                  and lines 0 and 1 of lag frame 2 must be corrected
                                                  with frame 1's fit
==================  ============================  ======================================================

``tuser_tail``, ``short_blank`` and ``fit_drain`` take their cases and expected files from
``tests/eco3``, made by release 1.3's model (``make eco3-cases``, checked by ``make eco3-cases-check``);
the model needs no change. The others take ``stray`` from ``tests/cases``. The bench cannot place an ``apb_clk`` edge exactly 23
ns before row 0 with its clock phases, so ``apb_reset_hold`` takes the edge 24.7 ns before it. In
``short_blank`` and ``fit_drain`` beats within six cycles of a row's last write are checked for TVALID,
TUSER and TLAST only, 170 and 60 of 39,680 beats.

The sign-off command's bench check takes at most twelve runs, so the design file of ``slc_eco3`` lists
the nine runs of release 1.3 and ``apb_reset_hold``, ``lag_fault_open`` and ``tuser_tail``, one for each
repaired unit, which the sign-off run's planted faults and mutants then use. ``lag_four_idle``,
``short_blank``, ``fit_drain`` and ``row0_bound`` run in the rules below, in CI, and not in the
sign-off run.

``make bench-eco3-new`` builds the patched bench on ``ECO3_BENCH_RTL`` (default the repaired RTL list)
and runs release 1.3's two runs and the seven new ones; ``make bench-eco3-netlist`` runs the new ones
on ``ECO3_BENCH_NETLIST`` in the four-state simulator; ``make eco3-bench-seen-to-fail`` passes only
when all seven end with ``BENCH FAIL`` on release 1.3's RTL and on its layout netlist; ``make
bench-eco3-locked`` runs the seven locked runs with the locked bench on the repaired RTL.

=======================  ==========================================================================
Design                   Result
=======================  ==========================================================================
release 1.3, RTL         ``apb_reset_hold`` fails at pixel cycle 91 (PRDATA 0x02330044 where
                         0x01110022 is due), ``lag_fault_open`` at 476,145 and ``lag_four_idle`` at
                         443,989 (beats 0 to 9 of lag line 0 wrong), ``tuser_tail`` at 437,209
                         (SCALE 0), ``short_blank`` at 740,651 (rows 116 and 117 read while
                         overwritten, one LSB off), ``fit_drain`` at 768,564 and ``row0_bound`` at
                         832,454 (SCALE keeps the previous fit)
release 1.3, netlist     the same failures at the same cycles
release 1.4 at b084107,  ``row0_bound`` fails at pixel cycle 832,494 with ROW_CYCLES 5,468, where
RTL                      row 0 waited for the fit of the frame before
release 1.4, RTL         all seven pass (``row0_bound`` with ROW_CYCLES 5,423), and so do release
                         1.3's two runs and the seven locked runs
release 1.4, netlist     all seven pass on the ECO's layout netlist, in 33 to 61 s each
                         (``eco3-002``)
=======================  ==========================================================================

On release 1.3 the first check of ``apb_reset_hold`` and of ``lag_fault_open`` fails before the second
is reached. Scratch copies of the bench showed that each second check fails on its own there: the
commit with a held TAP write loads rows that match neither tap set, and line 0 of lag frame 2 after
the fault in line 40 has 10 beats wrong. The second input of ``lag_fault_open`` comes about 368,000
idle cycles after the stop, so only its first input tells a repair of the cause from one that leans
on the idle limit. The beat that faults lag line 40 is timed but its data are not checked.

Release 1.5
-----------

Release 1.5 adds one run to release 1.4's bench in a further patched copy. ``eco/eco4_tb.patch`` is
applied by ``make eco4-tb`` to ``build/eco4/tb/slc_tb.sv``, and the sixteen runs above are unchanged
in it. ``row0_fault`` drives a lead fault of a frame whose row 0 has started while the fit of the
frame before still runs, and checks the scale that the row leaves behind (Fit and readback).

==================  ============================  ======================================================
Run                 Plusargs                      What it drives and checks
==================  ============================  ======================================================
``row0_fault``      ``+test=row0_fault``          Frame 0 at nominal timing, frame 1 416,000 cycles later
                                                  at 750-cycle lines without blanking, and frame 2's
                                                  TUSER 133 cycles after bin row 119 of frame 1, so that
                                                  row 0 of frame 2 waits for row 119. Line 67 of frame 2
                                                  ends on beat 346, after row 0 of frame 2 starts and
                                                  before the fit of frame 1 ends; frame 3 follows 1,000
                                                  cycles later at nominal timing, and ``CTRL.FIT_EN`` is
                                                  cleared 5,000 cycles after its TUSER. SCALE must read
                                                  frame 1's fit with ``LEAD_FAULT`` and
                                                  ``ROW_ABANDONED``, lag frame 1 must be corrected, and
                                                  every beat of lag frame 3 must be corrected with
                                                  frame 1's fit
==================  ============================  ======================================================

The bench cannot see row 0's start or the fit's end at the ports, so the run computes both from the
times of Stray rows and Fit and readback and fails with a ``bench:`` message when the short line
leaves that window, with three edges for the fault to reach the rows. Frame 3 carries the pixels of
the case ``stray``'s frame 2, whose expected map is scaled by frame 1's fit, so the run takes
``stray`` from ``tests/cases`` and needs no new case. SCALE cannot show the fault, since it reads
frame 1's fit on both releases; only the active scale that row 0 leaves behind can, through a frame
that finds ``FIT_EN`` clear. Row 0 of frame 2 itself is never read, because its frame faults before a
lag frame pairs with it. The short line comes 4 edges after the latest row 0 start that the interface
allows.

``make bench-eco4-new`` runs release 1.3's two runs, release 1.4's seven and the new one on the
repaired RTL; ``make bench-eco4-netlist`` runs release 1.4's seven and the new one on
``ECO4_BENCH_NETLIST`` in the four-state simulator; ``make eco4-bench-seen-to-fail`` passes only when
the new run ends with ``BENCH FAIL`` on release 1.4's RTL and layout netlist; ``make
bench-eco4-locked`` runs the seven locked runs on the repaired RTL. The design file of ``slc_eco4``
keeps release 1.4's twelve sign-off runs, so the sign-off run's planted release 1.4 sequencer is
caught by ``make bench-eco4-planted``, which runs the new run on the planted files as they stand.

=======================  ==========================================================================
Design                   Result
=======================  ==========================================================================
release 1.4, RTL         ``row0_fault`` fails at pixel cycle 888,408: line 0 of lag frame 3 has 640
                         beats wrong from pixel cycle 887,768, corrected with frame 0's fit
release 1.4, netlist     the same failure at the same cycle
release 1.5, RTL         ``row0_fault`` passes (1,271,649 pixel cycles), and so do release 1.3's two
                         runs, release 1.4's seven and the seven locked runs
release 1.5, netlist     ``row0_fault`` and release 1.4's seven runs pass on the ECO's layout
                         netlist, in 45 to 126 s each (``eco4-001``)
=======================  ==========================================================================

Release 1.6
-----------

Release 1.6 adds one run to release 1.5's bench in a further patched copy. ``eco/eco5_tb.patch`` is
applied by ``make eco5-tb`` to ``build/eco5/tb/slc_tb.sv``, and the seventeen runs above are unchanged
in it. ``tap_reset_race`` checks that an access held by an APB reset loads neither the pending taps
nor the read data register while the reset asserts, in every order in which the reset's assertion
reaches the register bank (Interface, Resets and Read data).

A zero-delay simulation gives every load of one reset the same time, so the run gives the assertion an
order of arrival. Each of the bank's reset-cleared registers, and the synchronized reset itself
(``u_apb_reset_sync.stage2``, through which the reset reaches every gate that reads it as data), sees
the assertion either at once or 200 ps later, across the one ``apb_clk`` edge 50 ps after it. A late
synchronized reset is forced high for 200 ps while the early registers are forced to their reset
values; an early one lets the late registers keep their values for 200 ps. ``scripts/reset_arrival.py``
writes these forces for an RTL list or a flat netlist, where it finds each register's flip-flop by
its name and forces the net on its output; the registers and their reset values are listed for each
release in ``mk/eco5_bench.mk`` (8 for release 1.5, 9 for release 1.6). The forces reach into the
design, so the sign-off bench leaves them out, and the run is built with them only under
``SLC_RESET_ARRIVAL``; built without them it fails.

==================  ============================  ======================================================
Run                 Plusargs                      What it drives and checks
==================  ============================  ======================================================
``tap_reset_race``  ``+test=tap_reset_race``      Case ``tap_reset_race`` (tap 5 = 0x00260042). After
                                                  both resets the taps are written and COMMIT armed; a
                                                  TAP write of 0x01550099 to tap 5 is refused at the end
                                                  of its setup phase, and ``apb_rst_n`` asserts 50 ps
                                                  before the next ``apb_clk`` edge, the last before row
                                                  0 of lead frame 0 and after pixel edge R-3, for 80 ns,
                                                  with the synchronized reset 200 ps late. The set must
                                                  load whole at row 0 (frame 0's fit and lag frame 0 as
                                                  the model's), the write must complete at the fourth
                                                  edge after the release without PSLVERR and with PRDATA
                                                  0x00260042, COMMIT must read 0, and tap 5 the new
                                                  value, which frame 2 takes after a commit in frame 1.
                                                  Then, in every order (512 for release 1.5, 1,024 for
                                                  release 1.6) and without frames: the refused write,
                                                  a write in its setup phase with no commit armed, a
                                                  CTRL write of 0x2 over 0x0 and a COMMIT read while
                                                  armed, each met by the reset 50 ps before an edge;
                                                  PRDATA must hold its setup-phase value through the
                                                  reset for the last two
==================  ============================  ======================================================

In an order where the reset reaches ``done_q`` only after the edge and other registers before it, a
refused write ends at that edge instead of being held. The run accepts that end when PRDATA is the
old value and the tap is unchanged afterwards. Where ``error_q`` saw the reset first, that end comes
without PSLVERR (256 of the 1,024 orders on release 1.6), so a refused write is reported as accepted
and lost: the response flops' order, which the repair does not set, decides it. The run counts these
ends and prints the first rather than failing, and the specification gives no window for a reset that
asserts just before an edge. The write in its setup phase may load at the edge where the reset reached
none of the load's inputs before it, so its PRDATA is checked only at completion. The run does not
cover reads of SCALE, STATUS or ROW_CYCLES, a reset at a wait state in which the domain acts, branches
of the reset tree after the synchronizer arriving in different orders, or lags other than 200 ps. The
release 80 ns after the assertion also lies 50 ps before an edge, so the completion edge checked is
that of a zero-delay simulation.

``make bench-eco5-new`` runs release 1.3's two runs, release 1.4's seven, release 1.5's one and the
new one on the repaired RTL; ``make bench-eco5-netlist`` runs release 1.4's seven, release 1.5's one
and the new one on ``ECO5_BENCH_NETLIST``; ``make eco5-bench-seen-to-fail`` passes only when the new
run fails on release 1.5's RTL and layout netlist, each with release 1.5's registers; ``make
bench-eco5-locked`` runs the seven locked runs on the repaired RTL. The sign-off run's two planted
faults, release 1.5's tap gate and read data load in the repaired copy, are caught by ``make
bench-eco5-planted``.

=========================  ========================================================================
Design                     Result
=========================  ========================================================================
release 1.5, RTL           ``tap_reset_race`` fails: the held write's PRDATA is 01550099 for the old
                           value 00260042, and frame 0's fit (SCALE fb78f765 for f232f886) shows
                           that its row 0 took the refused tap
release 1.5, netlist       the same failure at the same cycle, in 62 s
release 1.5 tap gate in    the same failure as release 1.5
release 1.6, RTL
release 1.5 read data      fails with 384 broken rules, the first: a CTRL write of 0x2 over 0x0 with
load in release 1.6, RTL   the synchronized reset late and ``done_q`` early has PRDATA 00000002 after
                           the response edge where 00000000 must hold through the reset
release 1.6, RTL           passes in 8 s: 1,537 writes held and 512 ended at the edge (256 of them
                           without PSLVERR), 1,024 read data trials held and 1,024 ended at the
                           edge, 0 broken rules;
                           release 1.3's, 1.4's and 1.5's runs and the seven locked runs pass
release 1.6, netlists      passes on the repaired netlist (125 s) and on the ECO's layout netlist
                           of ``eco5-001`` (217 s on three cores beside a sign-off run), beside
                           release 1.4's seven runs and ``row0_fault``, with the same counts
=========================  ========================================================================

Array test top
--------------

``slc_pair_tb`` in ``tb/slc_pair_tb.sv`` instantiates ``slc_pair`` as ``dut``. Its ``workload`` run streams
two frames of ``workload`` through ``u_f0`` and two of ``stray`` through ``u_f1`` at once, checks every beat
of both outputs, reads both fitted scales after one frame sync and prints the same figures. Its
``chain`` run reaches each instance through the west port, with noise on the east return of ``u_f1``
that must never come back, and covers separate registers, the first access after each reset at each
instance, the frame sync through both registers (``fsync_e`` two cycles after ``fsync_w``) and the scan
feedthroughs. Reads drive random write data.

Four checks were added for the mutants that the main bench alone let through (``runs/bench-002.rst``),
each seen to fail on a copy of the RTL that does what its mutant does:

* ``chain`` first writes every tap of both instances, each with its own value and the same offset of
  the other instance written in between, and reads all of them back. A tap that also loads on another
  instance's write fails it.
* Every STATUS read is repeated four times with zero to three idle ``apb_clk`` cycles before it, so
  that the transfers meet the pixel clock in different phases. A snapshot bit that toggles while it
  holds fails it.
* In frame 1 of ``workload``, which is corrected with the scale of frame 0, both streams of each
  instance stop for 1,022 cycles inside a line (lead lines 200 and 100), and the frame must still
  leave right in full. A lag intake that ends the line's prefetch on its idle limit while a beat
  arrives fails it.
* The frame sync after frame 0 is sampled while a SCALE read of ``u_f0`` waits, and the one after
  frame 1 while a read of ``u_f1`` waits, three ``pix_clk`` edges after the request has left the setup
  phase. Each read must return the snapshot of its request (zero, then the scale fitted on frame 0),
  and the reads after it the new one. A transfer register that reloads while the request stays high
  fails it.

The two runs take about 9 seconds together.

``slc_pair_apb_tb`` in ``tb/slc_pair_apb_tb.sv`` adds three runs. ``apb`` writes every tap of both
instances with its own value among CTRL and COMMIT writes, unmapped and misaligned offsets and the
same tap of the other instance, and reads all of them back. In idle cycles with a random address it
expects, one ``apb_clk`` edge after each address, PREADY and PSLVERR low and ``apbw_prdata`` equal
to the read data register of the instance that the address selects, never the east return of
``u_f1``. ``resets`` covers the first access after each reset at each instance, and ``chain`` pulses a
frame sync while a STATUS read of ``u_f1`` waits, which must return the value transferred before it.
The sign-off command's mutant check of the pair caught 28 of 30 mutants with these runs
(``runs/signoff-003.rst``). ``make bench-pair-apb`` runs the three in the four-state simulator.

Interface timing bench
----------------------

``slc_iface_tb`` in ``tb/slc_iface_tb.sv`` checks ``slc`` against the APB, reset and commit timing that
the interface description states in clock edges (sections APB, Resets, Frame sync and Taps, commit and
frame boundary). ``make bench-iface`` runs it in the four-state simulator from the file list
``tb/slc_iface.f``. It is not part of the sign-off command's bench check.

The bench counts the rising edges of both clocks and records, for each access, the ``apb_clk`` edge
that ends its setup phase and the edge that completes it. Edges e1, e2 and so on are those after a
reset input rises, and e0 is the last one before. Every ``apb_clk`` edge is kept at least 0.25 ns
from every ``pix_clk`` edge, so no synchronizer resolves late, and where the description allows one
edge more for a late synchronizer the bench expects the edge without it. The phase between the clocks
is moved by lengthening single low phases of ``apb_clk`` between accesses. A read whose handshake is
idle must complete at the edge that the handshake gives: the request rises at the edge that ends the
setup phase, the transfer register loads at the third ``pix_clk`` edge after it, and the read
completes at the third ``apb_clk`` edge after the first one that follows that load.

=================  ====================================================================================
Run                Stimulus and expected result
=================  ====================================================================================
``apb_reset``      CTRL reads, CTRL writes and SCALE reads whose setup phase ends at the second edge of
                   a four-cycle ``apb_rst_n`` and at e1 to e4, with the reset released at four phases
                   of ``apb_clk``. CTRL completes at e4, or at e5 when its setup phase ends at e4,
                   reads 0x3 and takes a held write after the reset. SCALE completes at e7 or e8, or
                   at e8 or e9 from e4, at the edge of the handshake for a request at e3 (e4), with
                   data zero.
``pix_reset``      SCALE, STATUS and ROW_CYCLES reads whose setup phase ends at the last ``apb_clk``
                   edge inside a four-cycle ``pix_rst_n`` and at e1 to e4, at five release phases with
                   ``apb_clk`` at 20 ns, and at e1 to e4 at four phases with ``apb_clk`` at 40 ns, where
                   no ``apb_clk`` edge falls inside the reset. Up to e2 the read ends with PSLVERR, no
                   wait state and data zero, and from e3 it returns data at the edge of the handshake.
``fsync``          a one-cycle ``fsync_w`` sampled at ``pix_clk`` edge e1 to e5 after a four-cycle
                   ``pix_rst_n``, at four release phases. It is lost at e1 and e2, and from e3
                   ``fsync_e`` is high in exactly the cycle after the sampling edge. ``fsync_e`` is
                   low throughout the reset.
``wait_states``    48 phases at each ``apb_clk`` period of 20, 40 and 11 ns, each with a SCALE, STATUS
                   or ROW_CYCLES read after idle cycles, one directly after it and one after one idle
                   cycle. The first completes at the edge of the handshake. At 20 ns the wait states
                   must be 3 or 4, 3 to 6 and 3 to 5, and at every period at most
                   2 + ceil(3 Tpix / Tapb) after idle cycles and 2 + 2 ceil(3 Tpix / Tapb) otherwise.
``read_data``      ``apbw_prdata`` through reads and writes of every register class, refused COMMIT and
                   TAP writes while armed, unmapped, misaligned and read-only offsets, an access to the
                   other instance, both resets and readbacks of a STATUS with ``LAG_UNPAIRED`` set. At
                   the end of each access it shows the value read, or before the write the value a read
                   would have given. In idle cycles it holds that value one edge after an own address
                   and repeats the east return after another, and it is zero in every wait state of a
                   readback. Run with ``inst_id`` 0 and 1.
``commit``         nine lead frames cut after line 63, each after a pixel reset and with a commit armed,
                   row 0 starting at R, seven ``pix_clk`` edges after the edge that samples the TLAST
                   beat of line 63. With X the third ``apb_clk`` edge after R, COMMIT reads 1 from setup
                   phases ending at X-6 to X and 0 from X+1 on. A COMMIT write whose setup phase ends
                   at X ends with PSLVERR and leaves ARMED clear, one at X+1 is accepted, reads 1 at
                   once and loads at the next row 0.
=================  ====================================================================================

Each check was seen to fail. ``make bench-iface-wrong`` repeats the runs with ``+wrong=NAME``, which
shifts one expectation of the bench by an edge or a value, and each of its 24 runs must end with
``BENCH FAIL``. Six copies of the RTL with one fault each (reset synchronizers of three stages, data
synchronizers of three stages, the pixel reset state released after one stage, the read data register
loaded on every edge, COMMIT writes accepted while armed, and the instance decision loaded only in
setup phases) each fail at least one run. The seven runs take 5 to 6 s together, and pass in the
sign-off command's simulator as well (``runs/bench-iface-001.rst``).

The bench leaves out the outcomes that need a late synchronizer, a readback that waits through both
resets, reads while ``pix_clk`` is stopped and the frame-sync window of a readback.

Coverage
--------

``make coverage`` builds ``slc_tb`` with the simulator's line coverage, which also marks both arms of
each ``if`` and ``?:`` and each ``case`` item, runs the seven runs and counts the points in the RTL
files of the design description only (``scripts/coverage_report.py``). It fails under 90% of lines or
of branches, and on a run that fails or a file it can't read. At RTL freeze (34e439d) the bench
covered 1,237 of 1,271 lines (97.3%) and 546 of 574 branches (95.1%). The sign-off command's coverage
check of the same bench read 98.2% and 97.2%, since it leaves out the arms of constant functions,
which the simulator never counts when they end in ``return``.

=====================  ===========  ===========
Module                 Lines        Branches
=====================  ===========  ===========
``slc_column_lane``    52 of 55     49 of 51
``slc_correction``     214 of 226   98 of 107
``slc_row_engine``     156 of 160   56 of 60
``slc_scale``          76 of 82     30 of 33
``slc_sequencer``      311 of 320   117 of 127
eight other modules    all          all
=====================  ===========  ===========

Uncovered and unreachable by design: the row engine's default state and its waits for a column group,
which never occur since the lanes keep a group ahead; the sequencer's entry for a lead TUSER while the
frame before is still scheduled, and its monitor's saturation above 65,535 cycles. Reachable but not
driven: positive saturation of column results, of the stray map and of the output; a lead fault in
the first lines of a frame that follows a whole frame; and row 0 of a new frame falling due while rows
of the old one still wait, which needs lines shorter than about 750 cycles over a whole frame.

Scan and reset checks on the netlists
-------------------------------------

``make scan-shift`` traces the eight chains of the routed netlist from ``scan_in_w[i]`` through the
scan inputs to the lockup latch and ``scan_out_e[i]``, checks that every scan flop is on one chain of
its own clock and that its scan enable comes from ``scan_en_w``, and then shifts a random pattern of
the longest chain plus 256 bits through all chains at once in the simulator with the kit's cell
models, at 40 ns. Each output must repeat the pattern after exactly the traced length. On the netlist
of ``route-003`` the chains hold 1,704 or 1,705 flops on ``pix_clk`` (chains 0 to 5) and 664 or 665 on
``apb_clk`` (6 and 7), 11,556 in all, and all eight pass. A wrong expected length and a netlist with
one scan input cut each fail it. The shift runs without delays, so it checks order and polarity, not
hold or the lockup latches' margin, which timing in shift mode covers.

``make reset-xcheck`` runs the RTL, the synthesized and the routed netlist in four states from
unknown, applies and releases both resets with the clocks running, and samples the eleven control
outputs in both domains through idle periods and four APB accesses. None may be unknown at any
sample, ``apbw_pready`` and ``apbw_pslverr`` included while the bus is idle. An RTL copy with one
control flop's reset removed fails it, and so did the RTL of 34e439d, whose instance decision flop
loaded only in setup phases: both response outputs were unknown in 213 of 487 samples (run
``reset-001``).

Lane clock gate
---------------

The lanes' clock gate saves power and changes nothing at the ports, so no bench run can see an enable
that stays on, and a sign-off bench may not reach inside the design. The stray-row engine bench
``stray_engine_tb`` in ``tests/unit/`` checks it instead. In every cycle out of reset the gate's enable
must equal the OR of the lane steps that the sequencer drives (a word or a tap loaded, a multiply, an
accumulation or the rounding), so that the lanes are clocked exactly while they work and gated while they
wait for the row engine or for the next row. The run fails if the gate is never seen closed.
``tests/unit/run_stray_engine.sh stray_engine_tb`` runs it in about 6 s at ``RANK`` 2, where the gate is
closed in 1,796,735 of 2,530,489 cycles. A copy of the sequencer with the enable held on fails in every
one of those cycles. The unit bench runs neither in CI nor in the sign-off command.

Equivalence
-----------

``make equivalence`` proves the synthesized netlist equal to the RTL, and ``make equivalence-layout``
proves the routed netlist equal to the synthesized one, with ``scan_en_w`` and ``scan_mode_w`` held
at 0 and the scan outputs off both sides (13 s in ``route-003``). Proved directly against the RTL, the
routed netlist left 430 arithmetic cones undecided after 30 minutes, since repair restructures them.

Expected values and case files
------------------------------

Input pixels are not stored. The benches and the reference model ``model/slc_model.py`` all generate
them from the scene formula of the case, which both benches take from ``tb/slc_scene_pkg.sv``. The model writes, for each frame *K* of a case, the scaled
stray map ``tests/cases/expected/NAME.fK.hex`` and one line of ``NAME.fit`` with the fitted and the
active scale. A run that disturbs the streams chooses its frames so that each checked frame has the
active scale of an undisturbed run; after a lead fault the next frame carries the same scene again.

================  ===========================================================================
Case              Used by
================  ===========================================================================
``workload``      ``workload``
``stray``         ``faults``, ``commit``, ``late``, ``resets`` and ``registers`` (stimulus)
``reset``         ``fit``: zero taps, then the taps of ``smooth.taps`` from frame 1
``overflow_pos``  ``fit``: N >= 4D in both components
``overflow_neg``  ``fit``: N <= -4D in both components
``centre``        ``fit``: centre taps, D = 0
``clip``          ``commit``: the taps of ``smooth.taps`` with every bit inverted
                  (``inverse.taps``, written by ``tests/cases/make_inverse.py``), so that each
                  tap bit of every rank is seen both ways, and a strong negative interior that
                  drives the Q rank sum below -32,768
``late_fault``    ``faults``: the ``stray`` scene, whose frame 1 has a lead fault while its fit
                  divides (``lead_fault 1 divider``), so that the fit stands
================  ===========================================================================

``make cases`` regenerates the expected files for the RTL's ``RANK``. ``+case=NAME`` replaces the case of
the ``workload``, ``faults``, ``commit`` and ``late`` runs, ``+frames=N`` the frame count of
``workload``, and ``+diagnose`` keeps a run going past mismatches to print the first one of each line
(such a run never passes).

Known weaknesses
----------------

The sign-off mutant check of commit 7f368c0 caught 29 of 30 mutants over all modules and 16 of 20 in
control logic with ``slc_tb``, and 28 of 30 and 16 of 20 with the pair's main bench alone, which is
what a release counts (``runs/bench-002.rst``). The survivors below have no test. Those marked
equivalent change no output under traffic that the specification allows. Their arguments were
checked by simulation, not proved formally: a copy of the RTL with each one passes every run of both
benches. The others need a test that the specification cannot yet give.

===========================================  ===========================================================
Survivor                                     Reason
===========================================  ===========================================================
``run_due_time[9]`` inverted (sequencer)     read only when a row ends, at a time of fixed parity after
                                             its start, so ROW_CYCLES never changes
fit read address condition held true         changes the address only while no fit read is requested
(fit)
lane clock enable held on (sequencer)        a power saving with no effect at the ports; the unit bench
                                             checks it (Lane clock gate)
``in_line`` held in the line start           shows only when a good lag line starts while the
(correction)                                 prefetch waits for line 0 of the next frame, which takes
                                             a TVALID gap of more than 1,022 cycles inside a lag frame;
                                             the specification gives no outcome for such a gap
slot bit in the lane read enable             equivalent: the second row of a pair is read again while
(sequencer)                                  the pair gap runs, but the slot advances and its token
                                             issues only at the read after the gap, so the lanes load
                                             the same word
pixel stage of the readback request          after a pixel reset asserts, the request stays high until
synchronizer never reset (pair, ``u_f0``)    the first ``pix_clk`` edge and loads the cleared snapshot
                                             into the transfer register. The APB side has seen the
                                             reset at once, so the waiting read ends with PSLVERR, and
                                             only the data of that error response changes, which the
                                             specification leaves open; the next read makes a new
                                             transfer
``stray_valid`` never reset (pair,           equivalent: it keeps its value only from the reset's
row engine of ``u_f1``)                      assertion to the first ``pix_clk`` edge, and then takes
                                             ``valid_4``, which the reset clears. The scale and the
                                             fit are held in the same reset, and the registers without
                                             reset that it loads then (operands, fit address and data)
                                             are reloaded by the next stray bin before any use
fit read of one macro selecting all five     equivalent: the other four macros read the fit's address,
(pair, line buffer of ``u_f1``)              but the fit takes only its own macro, and the lanes use a
                                             capture register only two cycles after their own read,
                                             which a fit read's cycle never is
row start slot loaded while no row starts    equivalent: the slot differs from the started row's only
(pair, sequencer of ``u_f0``)                when the schedule pointer moves without a start in the
                                             cycle before one. An abandoned row needs a backlog of 16
                                             bin rows, and lines of 640 or more cycles build at most
                                             about six in a frame. At the switch to row 0 of a new frame
                                             with old rows not yet due, row 0 clears the tag of the old
                                             row four below the pointer instead of slot 0, and the lag
                                             frame, 72 lines behind, needs neither row again
cadence cleared at bin row 119 while the     equivalent: the schedule stays on the old frame only from
old frame is scheduled (pair, sequencer      a lead TUSER until bin row 15 of the new frame, or until
of ``u_f1``)                                 that frame faults, after which its bin rows are ignored,
                                             so bin row 119 of a live frame never meets it
first row of lane 4 loaded on every lane     equivalent: lane 4's word changes between the two reads
clock (pair, ``u_f0``)                       of a pair only on a fit read of LB4. Those follow the row
                                             engine's columns 8 and 9 of a group, at least 128 cycles
                                             after the lanes start the next group, which they finish in
                                             about 64 cycles plus one per binning write. In both
                                             ``workload`` frames 364 fit reads of LB4 met no pair
===========================================  ===========================================================

The low-power revision's sign-off runs (``signoff-007``) drew the same mutants over the macro and
the same five survivors as release 1.0's: 29 of 30 and 16 of 20 caught. Over its test top the draw
differs, since the revision's RTL list differs, and the pair's main bench caught 27 of 30 and 16 of
20. Its survivors are those of the table above but one: ``div_state[0]`` inverted where the fit clears
its saturation flag at the start of a division (``u_f1``). The flag is then never cleared, so every
fit after a saturated one reports ``scale_sat`` again. Neither the pair's bench nor the macro's sees
it, although the macro's ``fit`` run has saturating cases: with the mutant written into the RTL by
hand, the macro's bench passed all seven runs. The fit's unit bench
(``tests/unit/tb_slc_fit.sv``) counts every ``scale_sat`` pulse against the model, and failed on it
with 7 pulses against 3; ``make unit-streams`` runs it and the other stream units' benches in CI.

A lag TVALID gap of more than 1,022 cycles inside a frame is not covered by the specification. The
design then turns its prefetch to line 0 of the next frame, and the beats after the gap leave
uncorrected: with the ``workload`` pauses lengthened to 1,023 cycles, the first beats after the pause
come out equal to their lag input. The lines after it were not examined. The pair's ``workload`` run
pauses for 1,022 cycles, the longest gap that still passes.

The bench runs from a start of zeros in the sign-off command's simulator. Runs from random starts
(``--x-initial unique``) and in four states pass, but are not part of the sign-off bench check.
