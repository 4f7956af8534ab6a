Design review
=============

The plan was reviewed before design work by reading it against the requirements, with concrete cases
worked through step by step. Findings 1 to 11 came from that review and were taken into the plan. Cases
A to C came from a second reading of the plan, after the RTL had started, and were settled in the
specification. Each row gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. The bench runs are listed in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At the start of frame n+1 the interpolator reads correction slot 0 for row 0, but the slot still
       holds row 116 of frame n. The same happens after a pixel reset with never-written slots.
     - serious
     - Each slot carries a tag (frame, row, valid), set by the row's last write and cleared at the row's
       start, at a lag TUSER for other frames and by reset. A fetch with a mismatched tag reads zero
       and sets ROW_MISSING.
     - Bench: two frames with different stray maps, line 0 of the second checked; reset released at
       several lead lines between 0 and 71.
   * - 2
     - A lost lag TUSER leaves slot 0 unreleased, the schedule stalls at row 4 and stays a frame behind.
     - serious
     - Lead frames are numbered and marked whole; a lag frame pairs with the current lead frame at its
       TUSER, an unpaired or faulty one passes unchanged. Rows no longer wait for slot release
       (case A), and the sequencer abandons rows whose inputs are overwritten.
     - Bench: lost lag frame, lost lead frame, short and long lines, misplaced TUSER, each followed
       by a fully corrected frame.
   * - 3
     - Rows 104 to 119 all end their window at bin row 119, and rows 105 to 119 cannot finish within
       3,200 cycles of it with one row engine and four correction rows. A monitor counting from a
       row's own start cannot show a late row.
     - serious
     - Requirement conflict, recorded. The last bin row of row q is read as bin row q+15, on a
       3,200-cycle cadence after bin row 119. The monitor counts from that completion to the row's
       last write. The literal reading stays a listed miss.
     - FIGURE row_cycles in the workload run; a run with lead lines shorter than 800 cycles, where
       rows queue and the figure rises.
   * - 4
     - With zero taps N = D = 0, and 0/0 from a restoring divider gives about 4+4j; a centre-only
       kernel gives D = 0 every frame; N = 5D wraps a 16-step quotient.
     - serious
     - D = 0 keeps the scale and sets D_ZERO. The divider compares with 4D first and saturates
       without dividing (SCALE_SAT). Model, specification and RTL agree.
     - Bench: commit from reset, centre-only kernel, border scenes with N >= 4D and N <= -4D.
   * - 5
     - Pending taps in the north strip and active taps in the centre need 640 nets per rank across
       the line-buffer row, against about 530 tracks in its channels.
     - serious
     - The pending bank stays on apb_clk but is placed beside the active taps in the centre, so only
       the APB register bus crosses the row.
     - Global-route congestion of the placed design and the channel net counts in its run record.
   * - 6
     - A commit armed at lead line 30 would load at row 0 and apply to the frame already streaming,
       not at its start.
     - moderate
     - The pixel domain samples the synchronized commit on the lead TUSER beat and loads at row 0 only
       a commit sampled there. The specification gives the window in which the frame is not
       determined.
     - Bench: commits from 5 cycles before to 5 cycles after the TUSER, and at line 30.
   * - 7
     - An APB reset released between the setup and access edges leaves the decision flop in reset,
       so the first access is passed east and answered by the tie-off.
     - moderate
     - The decision flop has no reset. While its own APB logic is in reset an instance holds PREADY
       low on its own addresses. Pixel-domain reads during a pixel reset end with PSLVERR.
     - Bench: an access in the first cycle after each reset, at both instances.
   * - 8
     - An APB reset during an armed commit clears pending taps at random while the request is still
       seen, so a mixed kernel loads. The scale readback has the same hazard under a pixel reset.
     - moderate
     - Pending taps and the readback transfer register have no reset. Reset clears only request,
       acknowledge and armed state. The snapshot behind the transfer register resets to zero,
       since the APB side reads only the transfer register, after the acknowledge.
     - Bench: each reset asserted in each cycle of a commit and of a readback transfer, from a random
       start state.
   * - 9
     - The plan's rows were smaller than the 512x64 macro (784.48 x 191.34 um), regions overlapped and
       part of the die was unassigned.
     - moderate
     - The floorplan script derives rows and regions from the LEF with halos.
     - The floorplan check in CI (macros inside the die, no overlap, halos, orientation).
   * - 10
     - Counting 3.0 ns of insertion from the clock pin leaves the output stream 1.5 ns and fsync_e
       0.3 ns.
     - moderate
     - None needed. Port budgets count from the mean clock arrival at the registers, so insertion is
       common to both ends. The frame-sync register sits near the east pin.
     - Port slack at placement and at sign-off; flat timing of the pair.
   * - 11
     - The scan hop into the abutted neighbour can fail hold with 0.6 ns of skew and 5% OCV on two
       trees.
     - moderate
     - Each chain ends in a lockup latch that is open while its clock is low, before scan_out_e.
       Shift-mode port budgets with a minimum of 0.
     - Flat shift-mode timing of the pair; scan shift simulation through both instances.
   * - A
     - A lag frame that stops after line 99 leaves slots 0 to 3 unreleased. Rows 28 to 119 of a
       schedule that waits for release are abandoned, the fit loses most border bins, and rows 0 to 8
       of the next, good frame start late and read as zero.
     - serious
     - A row starts when bin row q+15 completes (real or on the cadence), whether or not its slot was
       released, and clears the slot's tag. In normal traffic the slot is already free.
     - Bench: lag frame stopping after line 99, next frame checked in full with the scale fitted on
       all 556 bins.
   * - B
     - An APB reset between the lead TUSER that sampled a commit and row 0 clears the request, but the
       sampled commit stays, so row 0 loads taps that software has started to rewrite.
     - serious
     - The pixel domain drops a sampled commit when the synchronized request falls. The minimum APB
       reset and the two-cycle release of its synchronizer outlast the three pixel cycles that the
       fall needs, so no tap write is accepted before it is seen.
     - Bench: APB reset between a frame's TUSER and its row 0, then new tap writes; the active kernel
       is checked to be the old one.
   * - C
     - Rows 115 to 119 of frame n run while binning writes bin row 0 of frame n+1 into the single-port
       line buffer, and no rule says which access waits.
     - serious
     - The binning write has priority. In that cycle the lanes, their address counter and a fit read
       stall.
     - Bench: back-to-back frames checked bit for bit.

Floorplan review
----------------

The floorplan of ``route-006`` was read against the requirements by a reviewer who had only the
requirements and the floorplan document. Its findings, F1 to F22, are below. Findings F6 and F7 were
closed by the metal-only ECO of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The placed units do not follow the data flow that the floorplan describes: the fit and the
       sequencer fill band 0/1, lanes lie south of the centre and the row engine north-west, 1.7 mm
       from the lanes.
     - moderate
     - The floorplan document describes the placement as it is. No guides: lane fences cost 17.9 ns at
       place-004, and this placement meets timing.
     - route-006: setup +0.61 ns after routing, no congested gcell edge; lane wire lengths in
       floorplan-001; sign-off slack.
   * - F2
     - The lane bands hold 0.41 mm2 of rows against 0.47 mm2 of lane cells; their heights are not
       derived.
     - minor
     - The document states that the bands face the pins and are not sized for the lanes, which spill
       west.
     - floorplan-001 lane report (mean 67 to 120 um, longest 1,238 um); sign-off slack.
   * - F3
     - The corner band is not where the output registers stand.
     - minor
     - The document no longer assigns it; the output registers are placed by the placer.
     - Sign-off slack of the output ports (2.8 ns budget) at every corner.
   * - F4
     - The notch-top pin range reads 673..613 um, which is 60 um for 18 pins at 2.88 um and reaches
       past the notch corner.
     - minor
     - Corrected to 662.4..613.4 um.
     - The floorplan check's pin edges and levels.
   * - F5
     - The routed picture shows a shape inside the notch.
     - serious until disproved
     - None needed: it is the picture's pin marker. The GDS has no shape in the notch.
     - make notch-check on the GDS of route-006: 0 shapes; it fails on a box drawn into the notch.
   * - F6
     - The notch pins stand 0.48 um back from the edge, so the neighbour in the notch must reach into
       the macro to meet them.
     - moderate
     - The router counts a pin that touches the outline as a short, so the ECO of release 1.1 draws
       each pin out to its edge on the routed database.
     - eco1-001: the notch check finds 35 of 35 pins on the edges, drawn in the GDS, and fails on
       release 1.0's layout; pair-004: the test top's notch cells meet them.
   * - F7
     - The LEF abstract is a rectangle, so chip tools take the notch as occupied.
     - moderate
     - The abstract gives the L on the OVERLAP layer, with nothing of the macro in the notch. OpenROAD's
       placer and placement check do not read it, which the integration notes state.
     - pair-004: the test top's cells placed, routed and supplied in both notches, LVS and DRC clean;
       the abstract writer fails on a shape in the notch.
   * - F8
     - The outline is sized for RANK 2, not the planned 4.
     - minor
     - RANK 2 was set at the first synthesis to bring the placed cells nearest 100,000, as the
       requirements ask; the outline is derived from the netlist, so another rank re-derives it.
     - synth-001 (RANK 2, 3 and 4); the floorplan script's bisection.
   * - F9
     - The utilization basis is unclear: scan comes after the floorplan.
     - minor
     - The document gives 62.7% of synthesized cells before scan over 1,961,434 um2 of rows, and 74.1%
       placed.
     - make check_floorplan.
   * - F10
     - The regions table contradicts itself: the correction band overlaps the channels, the bins leave
       47 um of the north band, back-to-back memories do not share halos exactly.
     - minor
     - Table corrected; the bins' remaining rows stated.
     - The floorplan check (halos, cells out of channels).
   * - F11
     - East-west wires cannot use Metal3 over the memories, and Metal5 there carries the memories'
       straps.
     - minor
     - Corrected: Metal5 between the straps, a fifth of its tracks taken.
     - route-006 global route: no overflow over the column.
   * - F12
     - Channel demand against capacity is not derived for the bin, west and correction channels and the
       east strip.
     - moderate
     - The global route's congestion report is the measure; the channel report counts rows of memories,
       which this topology does not have.
     - route-006: one congested gcell before repair, none after; floorplan-001 column 2 (west margin)
       and column (east strip).
   * - F13
     - The document has no clock section.
     - moderate
     - Clock section added with the insertion and skew per corner.
     - make clock-report (route-006): pix_clk latest 1.582 ns and skew 0.274 ns at slow.
   * - F14
     - The frame-sync and feedthrough budgets are not shown against the layout.
     - moderate
     - The frame-sync register is fixed at the east pin; the feedthroughs are bounded by set_max_delay
       of 2.0 ns.
     - Sign-off slack of the macro; flat timing and sign-off of the pair.
   * - F15
     - The power grid is not derived from a current estimate, and a TopMetal1 strap may fall on the
       east core edge.
     - moderate
     - The IR share is judged by sign-off's IR check; strap ends are judged by the decks.
     - Sign-off ir and drc of the macro and the pair.
   * - F16
     - The TopMetal1 track offset of 1.46 um may be a transposition.
     - minor
     - None needed: it is the platform's own track definition.
     - The kit platform's track file; sign-off drc.
   * - F17
     - The margins are not derived.
     - minor
     - The document derives them: one row high, 21 tracks wide, 1.44 um clean band.
     - Sign-off drc of the pair at the shared edge.
   * - F18
     - The abutted pair is not described.
     - minor
     - Described in the chip integration notes.
     - Sign-off drc and lvs of slc_pair.
   * - F19
     - Scan routing and chain lengths are not described.
     - minor
     - Chain lengths are in the interface description; stitching by location is in the floorplan
       document.
     - make scan-shift (eight chains, 1,704 or 1,705 and 664 or 665 flops).
   * - F20
     - The pictures name no run, and the two greens are hard to tell apart.
     - minor
     - The pictures are of route-006; the colours are listed under the picture.
     - doc/layout pictures committed with their generator.
   * - F21
     - The floorplan check does not cover metal in the notch, unit regions, pins on their own edge
       segment or the clock entry.
     - minor
     - Metal in the notch is now checked by make notch-check. Unit regions are not fixed, so there is
       nothing to check; pins are held to their edges by the floorplan check.
     - make notch-check; make check_floorplan.
   * - F22
     - The lag path's pipeline over 1.2 mm is not shown.
     - minor
     - The latency is measured by the bench.
     - FIGURE latency_cycles 4 in the workload run (limit 7).

Low-power revision review
-------------------------

The plan of the low-power revision (Low-power revision, all sections) was read against the
requirements before its RTL was written, with concrete cases worked through cycle by cycle at each new
gate, across both resets, in scan, through the clock tree and at the line-buffer capture. Findings LP1
to LP11 are to be taken into the plan, most serious first. LP12 to LP16 are cases that were worked
through and found safe. Cycles and edges are those of Interface, and a line-buffer read issued in
cycle t is available from its capture flop in cycle t+2 (specification, Line buffer). Power figures
are from ``power-001``, clock figures from ``route-006``, and cell and macro delays from the kit's
Liberty.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP1
     - A write of 0x00150015 to TAP 0x404 (rank 0, column kernel, tap 1) opens ``u_pending_gate`` at
       the apb_clk edge that ends its setup phase. The text of Clock gates removes the pending
       bank's feedback multiplexers, so all 64 tap registers take PWDATA at that edge. A read of
       0x400 then returns 0x00150015, and the next commit loads a kernel of equal taps. The table of
       the same section keeps each register's own select, so the plan contradicts itself.
     - serious
     - Each tap register keeps its own write select behind the one bank gate, whose enable is the OR
       of the 64 selects, so the gate saves clock power only. Text and table of the plan say the
       same.
     - Unit bench of the pending bank with two writes to different taps in a row, then every tap
       read back. The locked bench's tap writes and reads.
   * - LP2
     - The line-buffer read leaves about 0.5 ns at the slow corner (8.0 - 0.25 - 1.05 x 6.7 ns, less
       setup), and release 1.1 meets it with the macros' clock pins tapped ahead of the capture
       flops. ``u_capture_gate[m]`` puts the 64 capture flops of LBm on a new branch with a tree of
       its own, and the plan bounds only the block skew of 0.6 ns, which is larger than that margin.
       The kit's latch-based gate cell takes about 0.3 ns from clock to gated clock at the slow
       corner, and so does one buffer level. A capture branch that the tree builder makes 0.5 ns
       earlier than in release 1.1 leaves the read no margin. One made later takes the same time
       from the setup of the capture-to-lane paths, whose lanes are behind their own gate. Hold into
       the capture flops is safe either way, because the macro's earliest read data come 2.3 ns
       after its clock at the fast corner. The gain is at most about 1.9 mW (1.66 mW less the one
       cycle in five that still loads, plus the tree share of 320 registers).
     - serious
     - The capture gate is dropped, and the capture flops stay clocked in every cycle as in release
       1.1. The window, active-tap and pending gates remain.
     - Setup slack at the slow corner of the LB0 to LB4 capture paths and of the capture-to-lane
       paths, compared with ``route-006``. The clock report's arrival at the capture flops and at
       the macros' clock pins.
   * - LP3
     - The claim that every register loads in exactly the cycles of release 1.1 rests on a unit
       bench against "the release's load condition", whose source is not named, and on equivalence
       of the revision's netlists to its own RTL, which cannot see a wrong enable. An enable decoded
       anew from the table fails where the locked bench may not look. A tap write whose setup phase
       ends during apb_rst_n is held and executed after the reset (Interface, Where requests meet),
       in a cycle with PENABLE high. An enable decoded as a setup-phase write misses it, and the tap
       keeps its old value where release 1.1 writes it.
     - moderate
     - Each enable is the OR of the load selects that release 1.1 already computes, not a new
       decode. The unit benches take release 1.1's RTL as their reference and compare the enables,
       the gated registers and every output in every cycle, with the held write after an APB reset
       among their cases.
     - Equivalence proof of the revision's RTL against release 1.1's, seen to fail with one enable
       term removed. The unit benches, including the held write after an APB reset.
   * - LP4
     - Back-to-back lane reads load the capture flops at consecutive edges, as before. A fit read of
       LB3 in cycle t and a lane read in t+1 load LB3's flops at the edges that end t+1 and t+2, and
       the fit and the lanes take them in t+2 and t+3, as before. A pixel reset between a read and
       its use clears the user, and the next use follows a new read. A binning write in t+1 between
       lane reads in t and t+2 leaves the flops holding the read of t during t+3, where release 1.1
       holds the macro's output after the write. In the kit's model a write with A_REN high drives
       the written word onto A_DOUT, so "the output changes only on a read" depends on the wrapper,
       which the plan does not state. The values used are the same only if nothing takes a capture
       flop except in cycle t+2 of its read. The plan words this as "the cycle after their read",
       one cycle short, and nothing checks it, because the unit-bench check against the release's
       load condition cannot apply to flops that release 1.1 loads in every cycle.
     - moderate
     - None, since the capture gate is dropped (LP2).
     - Line-buffer unit bench with the four cases above, its assertion seen to fail with a user
       moved by one cycle. The locked bench.
   * - LP5
     - With every tap register's select kept (LP1), an enable of ``u_pending_gate`` stuck at 1
       clocks the bank in every apb_clk cycle and changes no value, and an enable of
       ``u_capture_gate[m]`` stuck at 1 is release 1.1 again. No port shows either, so these mutants
       survive the locked bench, and the mutant check then asks for a better test.
     - moderate
     - A check in a new bench file compares each gate's clock pulses with its load condition in
       every cycle, and it runs in the bench that the mutant check uses.
     - The mutant check of the revision. The new check seen to fail with an enable stuck at 1.
   * - LP6
     - The limit is stated as 10% below release 1.0's 76.7 mW, but every figure of the plan is
       release 1.1's ``power-001`` (76.69 mW), and no run is named for release 1.0. The plan does
       not say how the revision is measured. With release 1.1's activity, or with clock nets taken
       at the clock frequency, the gated nets count as toggling in every cycle and the saving does
       not show.
     - moderate
     - The baseline is ``power-001`` of release 1.1, whose cells and nets are release 1.0's, and the
       limit 69.0 mW. The revision is measured by the same power check at the typical corner, over
       the same workload run and clocks, on its own routed netlist with the activity of its own run,
       gated clock nets included, and tabled by unit and by kind beside ``power-001``.
     - The revision's power run and its run record.
   * - LP7
     - Verification lists the locked bench, the unit benches, the scan shift and netlist
       equivalence. The layout is redone, so port timing, the Liberty models (within 160 ps at every
       port), the abutment top and the flat timing of the pair are new. The commit crossing also
       changes form. The active taps take the pending bank straight at their D pins, and the load is
       qualified by a gate enable instead of a multiplexer select. "The same abstract" covers the
       LEF view, not the timing views.
     - moderate
     - The revision goes through the whole flow and a whole sign-off run at the same limits, with
       the project's own checks, the pair, flat timing and the three timing views checked against
       the layout. The active taps keep their load select behind the gate, so the crossing keeps its
       qualified form.
     - A whole sign-off run of the revision and of the pair, and the models compared at every port.
   * - LP8
     - Floorplan tries a placement guide in the first layout run of the revision, although the
       plan's own figures bound its gain below about 1 mW and lane fences cost 17.9 ns at
       ``place-004`` (finding F1). Pulling the row engine towards the lanes moves it away from the
       scale unit and the correction buffers at the notch corner, which it feeds on single-cycle
       paths, and crowds the lane bands, whose multipliers are sized for one cycle at the slow
       corner. The same run brings the gates, so no run without the guide exists to measure a loss
       of slack against, and the revision's power figure mixes both changes.
     - moderate
     - The guide is tried in a layout run of its own, against the same netlist without it, and
       judged on slack at both corners, the row engine's paths to the scale unit and the fit, the
       lanes' paths and the power of the row engine's nets. The revision keeps it only if it wins on
       these.
     - Run records of both layout runs with WNS, TNS and hold at both corners.
   * - LP9
     - Sizing down until setup and hold reach zero in the repair stage leaves no margin for sign-
       off, which times extracted parasitics with 5% OCV. The rule leaves out slew, capacitance,
       fanout and the shift mode, and it would reach the clock tree, the gates, the line-buffer read
       paths and the port registers, whose Liberty models must stay within 160 ps. The gain is
       small, because leakage is 0.02 mW and the logic outside registers and tree takes 10.1 mW in
       all.
     - moderate
     - Power recovery is tried once, leaving the clock network, the gates, the memories' paths and
       the port registers alone, keeping release 1.1's setup margin between the repair stage and
       sign-off and holding both modes and the electrical limits. It stays only if a power run shows
       a gain.
     - Sign-off slack in both modes at both corners, and the electrical checks of the revision.
   * - LP10
     - An enable must reach its gate before the gate's own clock edge, which comes earlier than the
       registers' by the gate and the tree below it, about 1 ns for the 2,232 window registers at
       the slow corner. The sources are all in the gate's own clock: the row engine's issue count
       and the lanes' column handshake about 1.6 mm away (window), the sequencer's row 0 start and
       the sampled commit (active taps), the APB request with 11 ns of its 20 ns spent outside and
       the armed flop (pending bank), and a registered read flag (capture). Release 1.1 sent the
       same selects through a fanout tree of similar depth to 2,232 multiplexers, so the budget is
       about the same, but the plan names only hold at the gates.
     - minor
     - Each layout run of the revision reports the setup slack at the gates' enable pins at the slow
       corner.
     - Setup slack at the gates' enable pins at the slow corner in each layout run.
   * - LP11
     - pix_rst_n during a window shift leaves the window unknown, and the next row refills it with
       15 zero-fill and 16 column shifts before its first output. pix_rst_n at the edge R of a tap
       load clears the active taps through their asynchronous reset, whatever the gate does.
       apb_rst_n during a tap write leaves the bank as release 1.1 does, since only the addressed
       register has its select open. A reset asserted while the clock is high meets a closed latch,
       and while it is low the gated clock is low, so no runt pulse arises. The gate's latch is
       unknown after power-up until the first low phase with its enable low, which a reset of the
       minimum 4 cycles covers. All of this holds only if no register of the four groups is cleared
       through its data path in a reset cycle, which the enables do not include and the plan does
       not state.
     - minor
     - The plan states that the active taps keep their asynchronous reset and that the window, the
       pending bank and the capture flops have none, so no gated register needs a clock during
       reset.
     - Unit benches with each reset asserted in every cycle around a load. The four-state reset
       check and the locked bench's reset cases.
   * - LP12
     - Shift with scan_en high opens every gate, so the gated registers shift like the others.
       Capture (scan_mode high, scan_en low) uses the functional enables, whose sources are scan
       flops or inputs and can be set. Gates opened by scan_mode alone would leave the enable logic
       untested in capture and give the gated registers a capture unlike their function. Chains keep
       one clock each, and a hop between a gated and an ungated flop of one clock is a shift-mode
       hold path, as with the lanes' gate. At-speed capture is not required.
     - none
     - None. scan_en alone is the right test enable. If the capture gate's read flags are new flops,
       the chain lengths in Interface are restated from the revision's scan shift run.
     - Scan shift run through every chain of the revision's routed netlist. Shift-mode hold at
       sign-off.
   * - LP13
     - A commit completed more than two cycles before a lead TUSER is sampled there, and
       ``u_taps_gate`` opens only in the cycle that ends at R, the seventh edge after the TLAST of
       lead line 63. One completed more than two cycles after it is sampled at the next TUSER, and
       this frame's R passes with the gate closed. A tap write while armed ends with PSLVERR and is
       not accepted, so the pending gate stays closed. Two tap writes in a row end their setup
       phases two apb_clk edges apart and open the gate at each. A write to CTRL, to 0x402 or to a
       rank at or above RANK is not a tap write, and even a wider enable would change nothing while
       every tap register keeps its select (LP1). A pixel reset after a load that the APB domain has
       not seen loads the commit again at the next row 0, through the same enable.
     - none
     - None. Each case is release 1.1's load condition.
     - Unit benches of ``u_taps_gate`` and ``u_pending_gate`` with these cases. The locked bench's
       commit cases.
   * - LP14
     - Rows start in order and never overlap, so at a lead TUSER the window gate serves the old
       frame's last rows and then row 0 of the new frame. Its enable is high in the 15 zero-fill
       cycles, at each accepted column of the fill and at each 16th issue cycle, which also shifts
       in the zeros past column 159. An abandoned row never starts and never opens it. The new taps
       load at R, and row 0 uses them from the next cycle, as in release 1.1.
     - none
     - None.
     - Equivalence with release 1.1 (LP3). The locked bench with back-to-back frames and commits.
   * - LP15
     - Without its feedback multiplexer each window register takes the previous column directly. At
       the fast corner a scan flop's clock-to-Q of about 0.13 ns and its hold time of about -0.1 ns
       leave about 0.2 ns after 50 ps of uncertainty, which covers the leaf skew under one gate.
       Paths from gated to ungated registers (active taps into the lanes, the pending bank into the
       APB read data register) and back (lane results into the window) are ordinary. The read data
       register takes a tap's old value at the edge that writes it (Interface, Read data), through
       the 64-to-1 read multiplexer.
     - none
     - None. Hold repair covers what remains.
     - Hold slack at both corners in both modes.
   * - LP16
     - ``route-006`` gives pix_clk a latest arrival of 1.582 ns and a skew of 0.274 ns at the slow
       corner. The seven new pix_clk gates (the window, the active taps and one for each line-buffer
       macro) add one stage of about 0.3 ns and at most one buffer level, so insertion stays near
       2.2 ns against 3.0 ns, and skew stays bounded by the tree builder's own limit. The skew limit
       does not protect the line-buffer read (LP2).
     - none
     - None. The clock report counts every sink behind the new gates and fails when one is not
       reached.
     - The clock report at every corner of each layout run.

Closure of the low-power review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

How each finding ended, with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - No.
     - Outcome
   * - LP1
     - Each tap register keeps its write select behind the bank's gate (073eac5). The registers'
       unit bench (``make unit-lp-gates``) writes taps back to back (2,393 of 7,537 writes), loads all
       64 registers and compares them with release 1.1's in every cycle; the locked bench passes
       (``signoff-007``).
   * - LP2
     - The capture gate was dropped. The line-buffer reads keep +0.71 ns at the slow corner against
       +0.61 ns in release 1.1 (``lp-route-001``).
   * - LP3
     - The enables are release 1.1's load selects. The revision's netlist is proved equal to release
       1.1's RTL (``lp-rtl-001``); with one enable cut short the proof ends without an answer after
       21 minutes, not with a counterexample, and the target fails. The unit benches compare every
       enable with release 1.1's load condition in every cycle, with 377 tap writes held through an
       APB reset, and fail on each enable held wrong (``make unit-lp-gates-fail``).
   * - LP4
     - Not applicable, since the capture gate was dropped.
   * - LP5
     - Open in part. The enable checks stand in the unit benches, which CI runs, and not in the bench
       that the mutant check uses, since the lock fixes that bench. The revision's mutant draw put no
       mutant on a gate's enable (``signoff-007``), so a stuck enable would survive the mutant check;
       the unit benches fail on it.
   * - LP6
     - Measured as planned: 47.19 mW against 76.69 mW on the same workload, clocks and corner
       (``lp-power-001``, ``signoff-007``).
   * - LP7
     - A whole sign-off run of the revision passed, the test top's is open only on the command's two
       bounding-box checks, the views are within 0.006 ns of the layout at every port, and flat timing
       passes (``signoff-007``, ``pair-lp-001``).
   * - LP8
     - The guide lost 0.5 ns and lengthened the nets it was meant to shorten, and was dropped
       (``lp-place-001``).
   * - LP9
     - Recovery saved 0.056 mW for nearly all the setup margin, and was dropped (``lp-power-001``).
   * - LP10
     - Setup at the enables, slow corner: window +4.2, active taps +1.87, pending bank +2.45 ns
       (``lp-route-001``).
   * - LP11
     - The unit benches assert resets around the loads (16 in the engine's bench, 2 of them in a
       window shift and 1 in a tap load; 147 in the registers' bench, 41 in a tap write), and the
       four-state reset check passes on RTL, netlist and layout (``signoff-007``).
   * - LP12
     - Scan shift through all eight chains of the routed revision, 0 mismatches; shift-mode hold
       +0.050 ns at the fast corner (``signoff-007``).
   * - LP13
     - The engine's bench samples commits at 14 TUSERs and loads the taps 10 times, and the locked
       bench's commit run passes (``signoff-007``).
   * - LP14
     - The equivalence proof against release 1.1 (``lp-rtl-001``) and the locked bench.
   * - LP15
     - Hold +0.196, +0.105 and +0.050 ns at the slow, typical and fast corners in both modes
       (``signoff-007``).
   * - LP16
     - Latest pix_clk arrival 1.731 ns and skew 0.155 ns at the slow corner (``signoff-007``).

ECO 2 review
------------

The outcome of release 1.3 (Interface, Gaps in the lag stream and Framing, as first written) and its
ECO plan (Functional ECO 2) were read against the requirements and the plan before the RTL change was
written, by a reviewer with no part in them. Cases were worked through at nominal timing from the lead
TUSER of frame n, with layout figures from the sign-off run of release 1.2 (``signoff-007``). E1 to E13
are the findings, most serious first; the cases found safe are listed after them.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Frame n whole, a lead TUSER with TLAST (frame x) at lead line 500, frame n+1 at 416,000. The
       lag stream replays x at 457,600 as a lag TUSER with TLAST, which takes the pairing of the
       current lead frame, n+1. Lag frame n+1's TUSER at 473,600 finds n+1 paired, so all of lag
       frame n+1 leaves uncorrected. The fault still costs a whole frame, on the lag side.
     - high
     - A lag TUSER with TLAST takes no pairing and raises no ``LAG_UNPAIRED`` (Pairing), one
       qualifier in the correction's pairing.
     - the ``tuser_last`` run at nominal timing, lag frame n+1 corrected
   * - E2
     - The two ungated clock leaves beside the counter have 8 sinks, the fanout limit, and the
       rule "a leaf with fewer than eight sinks" can put a new counter bit on a leaf behind the row
       engine's window gate, where it stops counting while the window is idle.
     - high
     - Each new register takes an ungated ``pix_clk`` leaf with room, from the nearest register on
       such a leaf, and the clock report is measured again.
     - ECO run record, clock report, equivalence
   * - E3
     - At frame n+1's TUSER rows 115 to 119 of frame n and its fit are still running, a second lead
       TUSER after x. No rule said that they survive it, and the rule on abandoned rows at a lead
       TUSER spoke of "the previous frame", which is x.
     - medium
     - Rows of a frame go on until row 0 of a later frame is due, however many lead TUSERs come
       between, and a fit is discarded only with a fault or an abandoned row of its frame (Framing,
       Where requests meet, specification). The sequencer already does so and is unchanged.
     - the ``tuser_last`` run, lag lines 458 to 479 of frame n and SCALE after its fit
   * - E4
     - With one limit of 65,535 cycles, a lag frame cut after line 437 and followed by a misplaced
       lag TUSER on time loses beats 0 to 9 of the next line 0, which release 1.2 corrected. The
       locked bench's commit run does this with 57,760 cycles and failed on the first ECO RTL.
     - medium
     - The limit is 8,192 idle cycles in lines 0 to 478 and between lines and 65,535 inside line
       479, and acts only while the correction waits for a line other than line 0. A frame cut
       inside line 479 is still not recovered at nominal timing, which Interface states.
     - the locked ``commit`` run, the ``gaps`` run at 8,191, 8,192, 65,534 and 65,535
   * - E5
     - The new counter bits join chain 4, which grows to 1,710 flops against 1,704, against the
       rule that chains of one clock differ by at most one flop and the length table.
     - medium
     - The new registers join the chain beside them, and Interface, Scan gives release 1.3's
       lengths from a trace of the ECO's netlist.
     - scan shift on the ECO's layout netlist
   * - E6
     - Tying the new scan enables to ``scan_en_w`` would add unbuffered branches of about 1.7 mm to
       the port net and change its pin capacitance.
     - medium
     - Each new scan enable takes the enable net of the register beside it.
     - ECO run record, views against release 1.2
   * - E7
     - The plan did not say which reset the new registers take. Without one, the upper counter bits
       keep their value over a pixel reset and bring back a short limit.
     - medium
     - Each new register takes the reset net of the register beside it, chosen among the nets of
       the reset's function.
     - equivalence, four-state reset check
   * - E8
     - Random cone inputs find the counter's change in about 1 vector in 2,000, and nets cannot be
       matched by name between a fresh synthesis and the layout netlist.
     - medium
     - The difference runs 4,096 vectors whose buses take biases from 0.2% to 99.8%, matches nets
       by function, holds ``scan_en_w`` and ``scan_mode_w`` at 0, and equivalence proves the result.
     - ``eco2-change-check``, equivalence of the ECO's netlist
   * - E9
     - The power estimate left out each register's own clock pin power, about 4.9 uW.
     - low
     - About 0.04 mW for the seven registers.
     - the power check of the ECO's sign-off run
   * - E10
     - A copy of the frame fault's whole cone is about 40 gates, not five to ten.
     - low
     - The difference reuses every layout net of the same function, and the goals on cells come
       from the difference itself.
     - ECO run record
   * - E11
     - The frozen exceptions left out fill, the clock leaves that gain sinks and resized cells, and
       "final database" could mean the route before release 1.1's pin stage.
     - low
     - The start is ``eco1.odb`` of release 1.2, and the exceptions are listed in the ECO's
       configuration.
     - the frozen check of the ECO's sign-off run
   * - E12
     - The window's edges have 2 and 5 cycles of margin, inside the 8 cycles of uncertainty first
       stated for a column read.
     - low
     - The uncertainty is 2 cycles.
     - Interface, Gaps in the lag stream
   * - E13
     - The specification kept release 1.2's rule for a fault on a lead TUSER beat.
     - low
     - The specification and Functional ECO 2 are updated.
     - this document

Cases worked through without a fault: the gap figures of Interface against the rules of Stray rows
(1,022, 1,023 and 1,611 cycles at every position, the gap bounds 3,992, 3,996 and 35,992, the
overwrite times 4,646 and 35,846, beats 320 to 330); a misplaced lead TUSER with TLAST; a TUSER with
TLAST after a faulty frame; a commit armed before frame x, which loads at row 0 of frame n+1; frame
sync ordering and ``LEAD_FAULT``; each reset alone in a lag gap and in the count; the lockup latches;
the setup slack of the changed paths in release 1.2's layout (at least 2.33 ns at the timeout's
registers and 5.30 ns at the counter).

Closure of the ECO 2 review
~~~~~~~~~~~~~~~~~~~~~~~~~~~

How each finding ended, with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - No.
     - Outcome
   * - E1
     - A lag TUSER with TLAST takes no pairing; it still sets ``LAG_UNPAIRED`` when no lead frame can be
       paired, so the locked bench's status runs keep their outcome. The ``tuser_last`` run replays frame
       x on the lag stream at nominal timing and lag frame n+1 is corrected, and it fails on release 1.2
       (Verification, Release 1.3).
   * - E2
     - The registers sit on ungated leaves 46, 505 and 237 with at most 8 sinks; no clock buffer was
       added (``eco2-001``). The clock report of the sign-off run gives insertion and skew
       (``signoff-008``).
   * - E3
     - Stated in Framing and the specification; ``tuser_last`` checks lag lines 458 to 479 of frame n and
       SCALE after its fit, and passes on the ECO's RTL with the sequencer unchanged.
   * - E4
     - Limits of 8,192 and 65,535 cycles; the locked commit run passes, and ``gaps`` checks 8,191, 8,192,
       65,534, 65,535 and the recovery at 8,199 and 8,198 cycles.
   * - E5
     - Interface, Scan gives release 1.3's lengths (1,704 to 1,709) from the scan-shift run on the ECO's
       layout netlist, which passes on all eight chains (``eco2-001``).
   * - E6, E7
     - Each new register takes the scan enable and reset nets of the register beside it; equivalence
       of the layout passes and the scan shift passes (``eco2-001``).
   * - E8
     - The difference uses two vector sets with biased buses and holds scan off. Even so, two matches of
       nets inside cones proved wrong at the layout's equivalence check, so cones are now copied whole
       from register outputs; the layout's equivalence passes (``eco2-001``).
   * - E9
     - The power of the ECO is measured in its sign-off run (``signoff-008``).
   * - E10
     - The goals come from the change list (``eco2-001``).
   * - E11
     - The start is ``build/slc_lp/eco1.odb``; the frozen table keeps ports, pin order, outline, pins and
       the clock tree with the seven registers as exceptions, and the goal of no moved cell holds the
       placement. Fill is restored and the one decap put back in its place.
   * - E12
     - The read uncertainty is 2 cycles; the bench's cases keep clear of it.
   * - E13
     - The specification, Pairing, Scan and Functional ECO 2 are updated.
