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
