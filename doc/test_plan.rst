Test plan
=========

The tests check ``slc`` and the test top ``slc_pair`` at their ports and registers against the
interface description (Interface). Each test drives the ports of the block, and its expected result is
the one that description states. Corrected data and fitted scales are compared bit for bit with the
reference model, which computes the arithmetic of the specification (sections Number formats, Fit and
Correction). Where the description allows either of two outcomes, the check accepts both, and a sweep
checks that the boundary lies in the window it gives.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Function
   * - Stream drivers
     - one lead and one lag driver per instance, with line length in cycles, blanking lines, a gap
       probability per cycle, the lag offset in lines, the idle cycles after each lag TLAST and the
       placement of framing faults as parameters
   * - APB master
     - transfers with or without idle cycles between them, with the ``apb_clk`` edge that ends each
       setup phase logged
   * - East responder
     - ``slc`` alone only. Answers on ``apbe_prdata``, ``apbe_pready`` and ``apbe_pslverr`` with random
       data, wait states and errors, and records every request it sees
   * - Frame sync driver
     - pulses of one or more cycles on ``fsync_w`` at a chosen ``pix_clk`` edge
   * - Reference model
     - corrected data per lag beat and fitted scale per lead frame, given the pixels, the commits, the
       ``CTRL`` history and the pairing
   * - Stream scoreboard
     - compares each output beat with the lag beat sampled four edges before it
   * - Monitors
     - APB protocol, unknown values on outputs after the resets, and the transfer log

Nominal stimulus is used wherever a test names no other. Lines have 640 beats in 800 cycles and
frames 480 lines plus 40 blank lines (416,000 cycles). The lag stream carries the same frame 72 lines
(57,600 cycles) after the lead stream. ``pix_clk`` runs at 8.0 ns and ``apb_clk`` at 20.0 ns, with a
random phase per seed. Both resets are pulsed at the start, ``CTRL`` holds 0x3 and the pixels are
random.

The following checks run in every test:

* Every output beat matches the lag beat sampled at edge n, driven from edge n+3 and sampled at
  edge n+4, with TVALID, TUSER and TLAST copied. Its data match the reference model while the beat is
  corrected and equal the lag data otherwise.
* ``out_tdata``, ``out_tuser`` and ``out_tlast`` are checked only while ``out_tvalid`` is high.
* ``apbe_*`` equals ``apbw_*`` at all times, without a register.
* No APB transfer violates the protocol, and PSLVERR is checked only with PREADY high.

In RTL simulation no synchronizer resolves late, so the outcomes that depend on a late first stage are
reached only where the phase of the two clocks allows them.

Ports and pass-through
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - P-1
     - Read INFO with ``inst_id`` at 0 and at 1.
     - 0x00000002 and 0x00000102, no wait state.
   * - P-2
     - Random ``apbw_psel``, ``apbw_penable``, ``apbw_pwrite``, ``apbw_paddr`` and ``apbw_pwdata`` in
       the modes func, shift and capture, without reset, in each reset alone and in both.
     - ``apbe_*`` repeats ``apbw_*`` in the same cycle in every case.
   * - P-3
     - Accesses with ``apbw_paddr[12]`` not equal to ``inst_id``, the east responder adding 0 to 5
       wait states, random PSLVERR and random read data.
     - ``apbw_prdata``, ``apbw_pready`` and ``apbw_pslverr`` repeat the east return without a
       register. No register of this instance changes (read back afterwards).
   * - P-4
     - Bus idle (PSEL low) with ``apbw_paddr[12]`` changed at random edges and random east return.
     - One edge after each address change, PREADY and PSLVERR are low for an address of this instance
       and repeat the east return for the other.
   * - P-5
     - Random ``fsync_w`` pattern, pulses of one to five cycles.
     - ``fsync_e`` is ``fsync_w`` delayed by exactly one cycle.
   * - P-6
     - Toggle ``scan_en_w`` and ``scan_mode_w`` with both clocks stopped.
     - ``scan_en_e`` and ``scan_mode_e`` follow without a clock.

Streams and output
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - S-1
     - Three nominal frames after reset, no commit.
     - Every lag beat leaves unchanged, because the active taps and scale are zero.
   * - S-2
     - Lead and lag with TVALID low in 30 % of the cycles at random, four or more idle cycles after
       each lag TLAST.
     - ``out_tvalid`` repeats ``lag_tvalid`` with its gaps. No fault bit is set.
   * - S-3
     - Lag stream at exactly four idle cycles after each lag TLAST, with a committed tap set.
     - Every beat corrected and equal to the model.
   * - S-4
     - Lag lines started after 0, 1, 2 and 3 idle cycles following the TLAST before them.
     - TVALID, TUSER and TLAST pass with a latency of four cycles, and no status bit is set. Data of
       beats 0 to 4, 0 to 3, 0 to 2 and 0 of such lines are not compared. The other beats match the
       model.
   * - S-5
     - Lag beats with and without TLAST before the first lag TUSER after reset.
     - Data unchanged, no fault bit.
   * - S-6
     - Lag offsets of 68, 70, 74 and 76 lines, with a committed tap set and lines without gaps.
     - ``ROW_MISSING`` is set at 68 and 76 lines, and each missing row counts as zero in the model.
       At 70 and 74 lines, inside the window of 55,375 to 59,211 cycles, and at 72 lines the bit
       stays clear and every beat matches the model.
   * - S-7
     - Lead and lag lines of 640, 700 and 800 cycles.
     - 800 cycles: ``ROW_CYCLES`` 2,725 and no status bit. 700 cycles: ``ROW_CYCLES`` 2,725 to 2,727
       and ``ROW_MISSING`` set. 640 cycles: ``ROW_CYCLES`` above 2,727 and below 5,446,
       ``ROW_ABANDONED`` and ``ROW_MISSING`` set.

Framing
-------

Each test runs on the lead stream and again on the lag stream. The fault bit is ``LEAD_FAULT`` or
``LAG_FAULT`` and is read after the next frame sync. In the lead runs, the data of a lag frame paired
with a lead frame that faults later are compared with the model in which the rows not started before
the fault count as zero.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - F-1
     - Five whole nominal frames.
     - STATUS reads 0.
   * - F-2
     - Short line, TLAST on beat 100 of line 10.
     - Fault bit set. The frame stays faulty until the next TUSER, and the next frame is processed
       normally. In the lead run, ``ROW_ABANDONED`` is set, and the lag frame that starts at line 72
       is unpaired and sets ``LAG_UNPAIRED``. In the lag run, beat 100 leaves unchanged.
   * - F-3
     - Long line, no TLAST on beat 639 of line 10, TLAST on beat 700.
     - Fault bit set. Beats 640 to 700 are out of frame. In the lag run, beat 639 leaves unchanged.
   * - F-4
     - Extra line, one beat without TUSER after line 479.
     - Fault bit set. In the lead run, ``ROW_ABANDONED`` is set, SCALE keeps the previous fitted scale,
       and the paired lag frame sets ``ROW_MISSING``.
   * - F-5
     - TUSER on beat 0 of line 200.
     - Fault bit set. A new frame opens at that beat as pixel (0, 0). In the lead run,
       ``ROW_ABANDONED`` is set and the faulted frame's fit is discarded.
   * - F-6
     - TUSER on the first beat after line 479 ends, after 0 and after 40 blank lines.
     - No fault.
   * - F-7
     - Beats with TLAST at random positions before the first TUSER, then TUSER on beat 300 of a line.
     - No fault. The frame opens at the TUSER beat.
   * - F-8
     - TUSER and TLAST on one beat, on the first beat of a frame that follows a whole frame. In the
       lag run, a further lag TUSER on beat 0 of the next line.
     - Fault bit set. Lead run: the frame before loses its rows not yet started and its fit
       (``ROW_ABANDONED``, SCALE keeps its value). The next lag frame pairs, leaves unchanged and sets
       ``ROW_MISSING`` but not ``LAG_UNPAIRED``. Lag run: the further lag TUSER opens an unpaired frame
       that leaves unchanged and sets ``LAG_UNPAIRED``.
   * - F-9
     - Lead short line in line 300 of a frame with a committed tap set, then two whole frames.
     - ``LEAD_FAULT`` and ``ROW_ABANDONED`` set. SCALE keeps the previous fitted scale. The whole
       frames that follow fit normally.
   * - F-10
     - Lag short line in line 200 of a paired frame with a committed tap set.
     - Beats before the fault are corrected. The TLAST beat and the rest of the frame leave
       unchanged.
   * - F-11
     - One fault of each kind, then ten whole frames.
     - The fault bit stays set until ``pix_rst_n``.

Pairing and correction
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - C-1
     - Ten nominal frames, random taps of both ranks committed once, fit enabled.
     - Lag frame n is corrected with the stray map of lead frame n, built from the taps and the active
       scale of its row 0. Data match the model bit for bit.
   * - C-2
     - Lag pixels near -32768 and 32767, taps at -512 and 511.
     - Each component saturates to 16 bits as in the model.
   * - C-3
     - Lag stream without a lead stream.
     - ``LAG_UNPAIRED`` set, data unchanged.
   * - C-4
     - Lag TUSER while the current lead frame is faulty.
     - ``LAG_UNPAIRED`` set, data unchanged.
   * - C-5
     - Second lag TUSER at line 100 of a paired lag frame.
     - ``LAG_FAULT`` set. The new lag frame is unpaired, sets ``LAG_UNPAIRED`` and leaves unchanged.
   * - C-6
     - Lag TUSER 10 lines before the lead TUSER of its frame, the lead frame before it already paired.
     - Unpaired, ``LAG_UNPAIRED`` set, data unchanged.
   * - C-7
     - ``CORR_EN`` written to 0 during a paired frame and to 1 two lines later.
     - Beats sampled after the ``apb_clk`` edge that completes each write follow the new value.
       Beats sampled during the access phase may follow either.
   * - C-8
     - Lag offset 76 lines with ``CORR_EN`` clear for the whole run.
     - Data unchanged and ``ROW_MISSING`` clear, because no beat is corrected.

Fit
---

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - FI-1
     - Random frames, a frame sync in line 30 of each frame.
     - SCALE after the frame sync in frame n+1 equals the model's fitted scale of frame n. The stray
       map of frame n+1 uses it.
   * - FI-2
     - Lead frame whose border bins give D = 0.
     - ``D_ZERO`` set. SCALE keeps the previous fitted scale.
   * - FI-3
     - Lead frame with ``|N| >= 4D`` in one component and then in both.
     - ``SCALE_SAT`` set, SCALE as the model.
   * - FI-4
     - ``FIT_EN`` cleared after a fit, three frames, then set again.
     - SCALE still shows each new fitted scale. The active scale, and so the lag correction, keeps
       its value while ``FIT_EN`` is clear and takes the fitted scale at the first row 0 after it is
       set.
   * - FI-5
     - ``FIT_EN`` write swept one ``pix_clk`` cycle at a time across the end of lead line 63.
     - Writes whose setup phase ends before ``pix_clk`` edge R-3 count for that frame and those
       ending after edge R-2 for the next, with R the edge that starts row 0, seven edges after the
       TLAST of line 63.
   * - FI-6
     - Frames of 640-cycle lines without blank lines, so that rows are still due at the next lead
       TUSER.
     - ``ROW_ABANDONED`` set. The previous frame's fit is discarded and SCALE keeps its value.
   * - FI-7
     - Frame with ``SCALE_SAT`` followed by a frame sync swept one edge at a time across the fit's
       end, which falls in line 23 of the next frame, with a read after each.
     - Each read gives the old scale without the bit, the new scale without the bit (at one position
       only), or the new scale with the bit, in that order. The next frame sync always shows the bit.

Readback and frame sync
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - R-1
     - Single reads of SCALE, STATUS and ROW_CYCLES over 200 clock phases.
     - 3 or 4 wait states each.
   * - R-2
     - Back-to-back reads of the three registers in every order.
     - The second read waits up to two more wait states than R-1, at most 6.
   * - R-3
     - Read of SCALE with ``pix_clk`` stopped for 1,000 ``apb_clk`` cycles.
     - PREADY stays low, and the read completes after ``pix_clk`` restarts.
   * - R-4
     - Read of SCALE with ``fsync_w`` sampled at ``pix_clk`` edge -2 to +5 after the ``apb_clk``
       edge that ends the setup phase, the new snapshot differing from the old.
     - Edges up to 1 give the new snapshot, edges from 3 the old, edge 2 either. A second read
       gives the new snapshot.
   * - R-5
     - ``fsync_w`` pulse of 20 cycles with a lead fault beat in its second cycle.
     - STATUS after the pulse shows ``LEAD_FAULT`` (values of the last cycle).
   * - R-6
     - Reads of ROW_CYCLES without frame syncs while rows are late.
     - Each read gives the monitor's present value. The value never falls without a pixel reset.
       Bits 31:16 read zero.
   * - R-7
     - Frame sync pulse while no read is made, then reads of SCALE and STATUS.
     - The values of that frame sync.

Registers and APB
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - A-1
     - Read every register after both resets.
     - CTRL 0x00000003, COMMIT 0, INFO as P-1, SCALE, STATUS and ROW_CYCLES 0.
   * - A-2
     - CTRL written with 0xFFFFFFFF, 0, 0x1, 0x2 and random values.
     - Reads back bits 1:0. Bits 31:2 read zero. No wait state.
   * - A-3
     - COMMIT written with 0 and with 0xFFFFFFFE while not armed.
     - No error, COMMIT reads 0, nothing is armed.
   * - A-4
     - Write and read back each of the 64 TAP offsets 0x400 to 0x4FC with random data.
     - Bits 9:0 and 25:16 read back, all other bits zero without sign extension. No offset aliases
       another. No wait state.
   * - A-5
     - Read and write of 0x00C, every offset from 0x01C to 0x3FC and from 0x500 to 0xFFC.
     - PSLVERR, no wait state, read data zero. No register changes.
   * - A-6
     - Read and write of CTRL, COMMIT and TAP offsets with ``apbw_paddr[1:0]`` of 1, 2 and 3.
     - As unmapped.
   * - A-7
     - Writes to INFO, SCALE, STATUS and ROW_CYCLES.
     - PSLVERR, no wait state. The registers read as before.
   * - A-8
     - Transfers back to back without idle cycles, mixing all registers.
     - Every transfer completes as the tests above state.

Taps, commit and frame boundary
-------------------------------

Each tap set used in these tests differs from the previous set in every tap, so that a lag frame
shows which set it was corrected with.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - CM-1
     - Write all taps, write 1 to COMMIT in line 300 of lead frame n.
     - ARMED reads 1 from the write. The set loads at row 0 of frame n+1, so lag frame n+1 uses it and
       lag frame n the old set. ARMED then clears.
   * - CM-2
     - TAP write while armed, and at each ``apb_clk`` edge until ARMED clears.
     - PSLVERR, no wait state, tap unchanged.
   * - CM-3
     - COMMIT write of 1 and of 0 while armed.
     - PSLVERR, no wait state, nothing changes.
   * - CM-4
     - TAP reads and CTRL reads and writes while armed.
     - Complete normally.
   * - CM-5
     - COMMIT write completing at ``pix_clk`` offsets -6 to +6 cycles around the edge that samples a
       lead TUSER, in 0.5 ns steps.
     - More than two cycles before, the set applies to that frame. More than two cycles after, to the
       next. In between either, and every lag frame is corrected with exactly one whole set.
   * - CM-6
     - Commit sampled by a lead frame that faults before line 63, and by one whose row 0 is abandoned.
     - ARMED stays 1. The set loads at row 0 of the next frame.
   * - CM-7
     - COMMIT write of 1 at the first ``apb_clk`` edge at which ARMED reads 0.
     - No error, ARMED reads 1, the set loads at a later row 0.
   * - CM-8
     - Commit with the lead stream idle for 2,000,000 cycles.
     - ARMED stays 1 and the lag stream keeps the old set.
   * - CM-9
     - Commits in five successive frames.
     - Each lag frame is corrected with one whole set, never a mix.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - RS-1
     - ``pix_rst_n`` of 4 cycles in line 200 of a corrected frame, with taps committed and CTRL at 0x1.
     - During the reset ``out_tvalid`` and ``fsync_e`` are low and beats are dropped. CTRL, COMMIT and
       the taps keep their values. SCALE, STATUS and ROW_CYCLES read 0. Lag beats leave unchanged
       until a paired frame starts, and each intake waits for a TUSER.
   * - RS-2
     - TUSER beats at edge 1 to 5 after ``pix_rst_n`` rises.
     - Edges 1 and 2 dropped, edge 3 either, from edge 4 accepted.
   * - RS-3
     - Read of SCALE, STATUS and ROW_CYCLES during ``pix_rst_n``.
     - PSLVERR, no wait state, read data zero.
   * - RS-4
     - Reads whose setup phase ends at ``apb_clk`` edge 1 to 5 after ``pix_rst_n`` rises.
     - Edges 1 and 2 PSLVERR, edge 3 either, from edge 4 normal.
   * - RS-5
     - ``pix_rst_n`` asserted at each phase of a waiting SCALE read.
     - PREADY and PSLVERR after the next ``apb_clk`` edge with read data zero, or the transferred
       data if the transfer completes at that edge.
   * - RS-6
     - ``apb_rst_n`` of 4 ``apb_clk`` cycles during corrected frames.
     - CTRL reads 0x3 and COMMIT 0 afterwards. The taps keep their values. The output stream,
       the active taps, the active scale and the fitted scale run on.
   * - RS-7
     - Accesses to this instance started during ``apb_rst_n``.
     - PREADY low, then the access completes normally: at the fourth ``apb_clk`` edge after the reset
       rises for CTRL, COMMIT, INFO and TAP, at the seventh or eighth for SCALE, STATUS and
       ROW_CYCLES.
   * - RS-8
     - Accesses to the other instance during ``apb_rst_n``.
     - Pass through unaffected.
   * - RS-9
     - ``apb_rst_n`` asserted during a CTRL write of 0 and during a CTRL read.
     - The access is executed again after the reset. CTRL reads 0 after the write, and the read
       returns 0x3.
   * - RS-10
     - Both resets.
     - CTRL 0x3, COMMIT 0, SCALE, STATUS and ROW_CYCLES 0. TAP keeps its values.
   * - RS-11
     - SCALE read waiting through both resets, ``pix_rst_n`` rising 3 to -3 ``apb_clk`` cycles before
       ``apb_rst_n`` in 0.5-cycle steps.
     - Data when ``pix_rst_n`` rises one cycle or more before, PSLVERR when two cycles or more after,
       either in between.
   * - RS-12
     - ``apb_rst_n`` with a commit armed and not loaded, well away from row 0.
     - No part of the set loads. COMMIT reads 0.
   * - RS-13
     - ``apb_rst_n`` asserted with an armed commit, swept one ``pix_clk`` cycle at a time across the
       end of lead line 63.
     - Resets asserted before edge R-4 load nothing and those asserted after edge R-3 load the whole
       set, R being the edge that starts row 0. COMMIT reads 0 in every case.
   * - RS-14
     - ``pix_rst_n`` with a commit armed and not loaded.
     - Active taps zero after the reset. The set loads at the first row 0 after it.
   * - RS-15
     - ``pix_rst_n`` after a load that ARMED shows as seen.
     - Active taps stay zero until the next commit.
   * - RS-16
     - ``pix_rst_n`` at 0 to 4 ``apb_clk`` cycles after a load.
     - Asserted before the first ``apb_clk`` edge after the load: ARMED stays 1 and the set loads
       again at the first row 0. Asserted after the second: ARMED reads 0 and the active taps stay
       zero. Between them either, with ARMED settled from the third ``apb_clk`` edge after the reset
       asserts.
   * - RS-17
     - Power-up in four-state simulation without writing TAP, then both resets and one idle cycle with
       ``apbw_paddr[12]`` known.
     - ``out_tvalid``, ``fsync_e``, ``apbw_pready``, ``apbw_pslverr`` and ``scan_out_e`` known.
       ``apbw_prdata`` may be unknown before the first read, and TAP reads unknown until written.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - SC-1
     - RTL, each mode, ``scan_in_w[i]`` toggled at random times.
     - ``scan_out_e[i]`` follows ``scan_in_w[i]`` while the chain's clock (``pix_clk`` for chains 0
       to 5, ``apb_clk`` for 6 and 7) is low and holds while it is high.
   * - SC-2
     - Gate level, shift mode at 40 ns, a walking one and a random pattern on each chain.
     - ``scan_out_e[i]`` repeats ``scan_in_w[i]`` without inversion after as many rising edges as
       chain i has flops (Interface, section Scan).
   * - SC-3
     - Capture mode with both resets high, CTRL write and read.
     - Completes, the APB domain being held out of reset.
   * - SC-4
     - Shift of random data, then both resets pulsed, taps written and committed.
     - CTRL 0x3, COMMIT 0, SCALE, STATUS and ROW_CYCLES 0. The new taps take effect as in CM-1.

slc_pair
--------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Test
     - Stimulus
     - Expected result
   * - PR-1
     - INFO and CTRL accesses with ``apbw_paddr[12]`` at 0 and 1.
     - ``u_f0`` answers 0 and ``u_f1`` answers 1 (INFO 0x002 and 0x102). A write changes only the
       addressed instance.
   * - PR-2
     - Random ``apbe_prdata``, ``apbe_pready`` and ``apbe_pslverr`` at the ports of the pair.
     - Never seen on ``apbw_*``.
   * - PR-3
     - Random requests on ``apbw_*``.
     - The pair's ``apbe_*`` outputs repeat them.
   * - PR-4
     - ``fsync_w`` pulses of one to three cycles.
     - ``fsync_e`` follows by two cycles. ``u_f1`` takes its snapshot one cycle after ``u_f0``, and
       SCALE and STATUS of both belong to one frame sync.
   * - PR-5
     - Different streams and tap sets on ``f0_*`` and ``f1_*``.
     - Each output matches its own model.
   * - PR-6
     - SCALE reads to ``u_f1``.
     - The wait states of ``u_f1`` reach ``apbw_pready`` through ``u_f0``.
   * - PR-7
     - Shared resets released at every phase, TUSER beats at edges 1 to 5.
     - Each instance accepts its first beat at edge 3 or 4, so the two may differ by one cycle.
   * - PR-8
     - Scan chains, RTL and gate level.
     - Each chain of the pair is the chain of ``u_f0`` followed by that of ``u_f1``.
   * - PR-9
     - Two macros strapped alike on one bus (testbench only).
     - Both execute each write to their address, and only the west response returns.
