Stray-light correction macro
============================

The macro removes the stray light of the camera's cover glass from the phase frames of one modulation
frequency. It bins the lead stream to a 160 x 120 grid of complex bins, filters that grid with a
separable kernel of rank ``RANK``, fits a complex scale to the optically masked border, and subtracts
the scaled and upsampled stray map from the lag stream, which carries the same frame 72 lines later.
The macro is ``slc``, hardened in IHP SG13G2 for 125 MHz. Two instances abut west to east in the
array test top ``slc_pair``.

This document is the specification. The ports and registers, and the outcome wherever two requests
meet, are specified in Interface, and the placement of the macro in a chip in Chip integration. The
reference model in ``model/`` is bit-exact against the RTL and follows the arithmetic given here.

Frame timing
------------

=========================  ==========================================================================
Quantity                   Value
=========================  ==========================================================================
Line                       800 cycles, 640 valid beats, TLAST on beat 639
Frame                      520 lines, 480 of them active, 416,000 cycles, TUSER on beat 0 of line 0
Bin grid                   160 columns x 120 rows, each bin 4 x 4 pixels
Bin row q                  complete with the last beat of lead line 4q+3
Border bins                row 0, row 119, column 0 and column 159 (556 bins)
Lag line y                 arrives with lead line y+72
=========================  ==========================================================================

TVALID may drop anywhere inside a line. Every count in the design is of valid beats, except the
stray-row monitor and the stray-row cadence, which count cycles.

Number formats
--------------

All values are two's complement. A complex word carries I in bits 15:0 and Q in bits 31:16, on the
streams, in the bin memories' output and in the correction buffer.

``rnd(x, n)`` is ``x / 2^n`` rounded half away from zero: ``(x + 2^(n-1)) >> n`` for ``x >= 0``, and
``-((-x + 2^(n-1)) >> n)`` for ``x < 0``. ``sat(x, w)`` clamps ``x`` to ``[-2^(w-1), 2^(w-1) - 1]``.
Complex products are exact: ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.

==================  ==============================================================================
Quantity            Definition
==================  ==============================================================================
Pixel               signed 16-bit I and Q
Bin ``B(q,c)``      ``rnd(sum of the 16 pixels, 4)``, per component, 16 bits without saturation
Tap                 signed 10-bit I and Q, 9 fraction bits. Tap ``t`` (0..15) applies at offsets
                    ``+t`` and ``-t``; tap 0 is the centre
Column input        ``B(q,c)`` with border bins and rows outside 0..119 read as zero
Column result       ``C_r(q,c) = sat(rnd(sum_t cv_r[t] * P_t, 9), 18)``, with
                    ``P_0 = B(q,c)`` and ``P_t = B(q-t,c) + B(q+t,c)`` for t = 1..15
Row result          ``R_r(q,c) = sat(rnd(sum_t rv_r[t] * Q_t, 9), 16)``, with ``Q_0 = C_r(q,c)`` and
                    ``Q_t = C_r(q,c-t) + C_r(q,c+t)``, columns outside 0..159 zero
Stray map           ``S(q,c) = sat(sum_r R_r(q,c), 16)``
Scale               ``K``, signed 16-bit I and Q, 13 fraction bits
Scaled stray        ``T(q,c) = sat(rnd(S(q,c) * K, 13), 16)``
Upsampled stray     ``U(y,x)``, see Correction
Output              ``sat(lag - U(y,x), 16)`` per component
==================  ==============================================================================

``cv_r`` is the column kernel and ``rv_r`` the row kernel of rank ``r``. Accumulators are wide enough
to hold every sum exactly (32 bits in the column pass, 34 in the row pass), so only the stated rounding
and saturation change a value.

Units and data path
-------------------

============================  ======================================================================
Unit                          Function
============================  ======================================================================
``slc_intake`` (two)          input registers, beat, line and frame counters, framing checks
``slc_binning``               4 x 4 binning through BIN_I and BIN_Q, bins to the line buffer
``slc_line_buffer``           LB0..LB4 and their arbitration
``slc_column_lane`` (five)    lane m reads LBm, pre-adds symmetric rows, one complex MAC per rank
``slc_row_engine``            window of column results, one complex MAC per rank, rank sum
``slc_sequencer``             stray-row schedule, lane control, active taps and scale, monitor
``slc_fit``                   border sums N and D, sequential divider, fitted scale
``slc_scale``                 multiplies each stray bin by the active scale, writes CB0..CB3
``slc_correction``            CB0..CB3 with their tags, frame pairing, bilinear upsampling, output
``slc_apb``                   APB slave, instance decision, return multiplexer, feedthroughs
``slc_regs``                  register bank and the APB side of the crossings
============================  ======================================================================

Binning
~~~~~~~

Each lead beat of an open frame (see Framing) at pixel (x, y) belongs to bin column ``c = x/4`` and bin
row ``q = y/4``. Four beats are added into a horizontal sum (18 bits). On line ``4q`` the sum is
written to word ``c`` of BIN_I and BIN_Q; on lines ``4q+1`` and ``4q+2`` it is added to the stored
partial sum (read, add, write); on line ``4q+3`` the stored sum and the horizontal sum give the 20-bit
total, which is rounded to the bin. Each bin memory has one port, so reads and writes are scheduled
between the beats of a bin column and never wait for the stream. Two bins of one bin row form a line
buffer word. Binning never waits: the line buffer gives its writes priority.

Line buffer
~~~~~~~~~~~

A 64-bit word holds two adjacent bins, the even column in bits 31:0. Word column ``w = c/2``
(0..79) lives in macro ``LB(w mod 5)`` at address ``16 * slot + w div 5``. The slot is a running count
of written bin rows modulo 32, kept across frames, so bin row ``j`` of a frame sits in slot
``(base + j) mod 32``, where ``base`` is the slot of its bin row 0. One address read from all five
macros gives ten consecutive columns, a column group ``g`` (columns ``10g .. 10g+9``).

Each macro has one port. In each cycle a binning write has priority, then a read for the fit, then the
lanes' read. A write or a fit read stalls all five lanes and their address counter for that cycle. The
buffer keeps raw bins. Masked bins are zeroed as the lanes read them, and rows outside 0..119 read as
zero with no access.

Every macro output is captured by a flop at its pins with no logic in between, because read data of
the 512x64 macro arrives 6.4 to 6.7 ns after the clock at the slow corner. A read issued in cycle ``t``
is available from the capture flop in cycle ``t+2``.

Column pass
~~~~~~~~~~~

For stray row ``q`` and each group ``g`` (0..15) the lanes read rows ``q-15+k`` and ``q+15-k`` in
turn for ``k = 0..14``, then row ``q``: 31 reads in 32 read slots. Each pair is pre-added for both
bins of the word, which gives ``P_t`` with ``t = 15-k``, and row ``q`` gives ``P_0``. One complex MAC per
rank takes the even column's product and then the odd column's. Each product takes two cycles, the low
nine bits of the pair and then the upper part against a 10 x 10 multiplier, so a group takes 64 MAC
cycles per rank. This keeps the multiplier within one cycle at the slow corner.
All five lanes run in lockstep on the same tap, which the sequencer selects from the active column
kernel and broadcasts. A lane holds its two column results per rank until the row engine takes the
group; the lanes run at most one group ahead and stall while the row engine is full, so they are busy
about two fifths of the time. Their clock is gated while they wait.

Row pass
~~~~~~~~

Column results enter a window of 31 columns per rank in column order, with zeros outside 0..159. Each
output bin takes 16 MAC cycles per rank: 15 pre-added pairs and the centre. The ranks' row results are
added and saturated to the stray map. A stray row takes 2,560 MAC cycles, and 2,723 cycles from its
start to its last write into the correction buffer.

Scale and correction buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slc_scale`` multiplies each stray bin by the active scale and writes ``T(q,c)`` to address ``c`` of
``CB(q mod 4)``. Each correction-buffer slot carries a tag (frame, row, valid). The tag of slot
``q mod 4`` is cleared when row ``q`` starts and set to (frame, q, 1) by the row's last write. A lag
TUSER clears the tags of slots that hold a frame other than the current lead frame, and a pixel reset clears all four.

Stray-row schedule
~~~~~~~~~~~~~~~~~~

Stray row ``q`` of a frame is due when bin row ``q+15`` completes. For ``q <= 104`` that is the real
bin row. For ``q > 104`` bin row ``q+15`` does not exist and completes on the cadence instead: the
sequencer counts 3,200 cycles after bin row 119 completes for row 105, and 3,200 more for each later
row. A due row starts as soon as the row engine is free, whether or not the lag stream has released
its correction-buffer slot, and clears that slot's tag. In normal traffic the slot is free about five
lines before the row is due. Rows start in order, so a late row delays the next.

A row whose oldest input slot has been overwritten (bin row ``q+17`` has started) before it starts is
abandoned and sets ``ROW_ABANDONED``. When a lead TUSER arrives, the rows of the old frame still due on
the cadence carry on, and any of them not started when row 0 of a later frame is due is abandoned. In
release 1.4 the rows 105 to 119 of the old frame are also held to the slots that the next frame's bin
rows take: row ``q`` is abandoned if it has not started when bin row ``q-104`` of the next frame is
complete, so a started row never reads a slot that is overwritten while it runs. Bin row 119 of a whole
frame counts for that frame whatever lead TUSER comes before it completes.
When the lead frame faults, its remaining rows are abandoned and its fit is discarded, unless the fit
window has closed (see Fit). From release 1.3 on a misplaced TUSER counts against the frame in progress and
a TUSER with TLAST on one beat against the frame that it opens, which never has a row 0 due, so the
frame before it keeps its rows and its fit. Releases 1.0 to 1.2 count both against the frame before
the TUSER beat.

Row deadline
~~~~~~~~~~~~

The requirement bounds each coarse stray row to 3,200 cycles after its last bin row. Read literally,
rows 104..119 all have bin row 119 as their last bin row, and with four correction rows and the fixed
72-line offset rows 105..119 cannot meet it: row 119 ends 50,725 cycles after bin row 119. This
specification reads the last bin row of stray row ``q`` as bin row ``q+15``, real or on the cadence,
as above. Every row then has a deadline that one row engine meets. The monitor counts, for every row,
the cycles from that completion to the row's last correction-buffer write, and keeps the largest value
(register ``ROW_CYCLES``). The literal reading is not met for rows 105..119, and is listed as a known
miss.

Fit
~~~

While stray row ``q`` leaves the row engine, each border bin ``(q,c)`` is read back from the line
buffer as the measured bin ``M(q,c)``, and the fit accumulates

* ``N = sum conj(S) * M`` (complex, ``N_I = S_I M_I + S_Q M_Q``, ``N_Q = S_I M_Q - S_Q M_I``)
* ``D = sum |S|^2``

over the 556 border bins, from row 0 of a frame to row 119. The scale is then ``K = N / D`` per
component, with 13 fraction bits:

* If ``D = 0`` the fitted scale keeps its value and ``D_ZERO`` is set.
* If ``|N| >= 4D`` the component saturates to 32767 (N > 0) or -32768 (N < 0) without dividing, and
  ``SCALE_SAT`` is set.
* Otherwise the component is ``sign(N) * floor(|N| * 2^13 / D)``, from a sequential restoring divider
  (truncation toward zero).

A frame with an abandoned row, or with a lead fault inside its fit window, keeps the previous fitted
scale. The fit window closes in the cycle in which the last stray bin of row 119 leaves the row engine.
A lead fault after that cycle, while the last border bin is read back, added and divided (49 cycles in
this design), no longer discards the fit: the fitted scale is stored as usual and only ``LEAD_FAULT`` is
set. Since row 119 falls due on the cadence, such a fault can only come from a beat in a blanking line
about 63 lines after line 479, before the next lead TUSER. A row 0 of the next frame that starts while
the last border bin is added and divided starts the next fit at the edge after this fit ends, which
is before its first stray bin, and an abort of the waiting fit leaves the running one alone (release
1.4).

Correction
~~~~~~~~~~

Lag pixel (x, y) uses stray rows ``r`` and ``r+1`` with ``r = floor((y-2)/4)`` and
``d = (y-2) - 4r``, and stray columns ``c`` and ``c+1`` with ``c = floor((x-2)/4)`` and
``e = (x-2) - 4c``. Row and column indices are clamped to 0..119 and 0..159 after they are formed. With
``a0 = 7-2d``, ``a1 = 2d+1``, ``b0 = 7-2e`` and ``b1 = 2e+1``:

``U(y,x) = rnd(a0 b0 T(r,c) + a0 b1 T(r,c+1) + a1 b0 T(r+1,c) + a1 b1 T(r+1,c+1), 6)``

The interpolator fetches stray bins ahead of the lag beats from the pixel counters, so each output
beat leaves exactly four cycles after its input beat, with TUSER and TLAST copied and gaps in TVALID
kept. A fetch from a slot whose tag does not match (frame, row) gives zero and sets ``ROW_MISSING``.
The interpolator needs at least four idle cycles after TLAST to fetch the next line's first columns.

A lag frame is corrected only while it is paired, has no framing fault, and ``CTRL.CORR_EN`` is set.
Otherwise its beats pass unchanged.

Framing and pairing
~~~~~~~~~~~~~~~~~~~

Each intake counts beats ``x`` and lines ``y`` of the current frame. A frame opens on a TUSER beat,
which is pixel (0, 0). A framing fault is a TLAST before beat 639 (short line), beat 639 without
TLAST (long line; later beats up to TLAST are out of frame), a line after line 479, or a TUSER
anywhere but at the start of a line after line 479 of a whole frame. A misplaced TUSER faults the
frame in progress and opens a new one. After a fault the frame stays faulty until the next TUSER.
A lead frame is whole once line 479 ends with no fault.

Each lead TUSER steps a 2-bit frame number. A lag TUSER pairs the lag frame with the current lead frame
if that frame has had no fault since its TUSER beat and has not been paired yet; otherwise the lag
frame is unpaired, passes unchanged, and sets ``LAG_UNPAIRED``. A fault on the TUSER beat itself does
not prevent pairing, so a lead frame whose TUSER beat carries TLAST pairs with a lag TUSER before the
next lead TUSER, whose beats then find every row missing. From release 1.3 on a lag frame whose TUSER beat
carries TLAST takes no pairing. Lead and lag faults set ``LEAD_FAULT`` and ``LAG_FAULT``.

Frame boundary
~~~~~~~~~~~~~~

Active taps and the active scale change only when the sequencer starts stray row 0 of a frame. A row 0
that starts while the previous frame's fit runs takes the active scale at the edge after that fit ends
(release 1.4), also when its own frame faults meanwhile (release 1.5). Taps are
written to pending registers in the APB domain and armed by ``COMMIT``. The pixel domain samples the
synchronized commit request on the lead TUSER beat, and loads at row 0 only a commit sampled there. A
commit therefore applies to the frame whose TUSER follows it, with a window of two pixel cycles either
way in which the frame is not determined (see Clocks and crossings). The window is counted from the
apb_clk edge that completes the COMMIT write to the pix_clk edge that samples the lead TUSER beat. If
that frame ends before its row 0 starts, the commit stays armed and loads at row 0 of the next frame.
A sampled commit is cleared when the synchronized request falls, so a commit withdrawn by an APB reset
never loads.

At row 0 the active scale takes the fitted scale, if ``CTRL.FIT_EN`` is set. Active taps and scale
reset to zero, so a macro out of reset passes the lag stream unchanged.

Memories
--------

==============  ===================================  ================================================
Instance        Macro                                Use
==============  ===================================  ================================================
BIN_I, BIN_Q    RM_IHPSG13_1P_256x32_c2_bm_bist      bin partial sums, 160 words each
LB0..LB4        RM_IHPSG13_1P_512x64_c2_bm_bist      line buffer, 32 bin rows, two bins per word
CB0..CB3        RM_IHPSG13_1P_256x32_c2_bm_bist      four scaled stray rows, 160 words each
==============  ===================================  ================================================

All are single-port and sit behind ``slc_sram_256x32`` and ``slc_sram_512x64``, which tie the BIST
pins off, the bit mask to all ones and A_DLY high. Each wrapper has ``clk``, ``cs`` (select), ``we``
(write), ``addr``, ``wdata`` and ``rdata``, and ``rdata`` is the macro's output. At the slow corner
line-buffer read data arrives 6.4 to 6.7 ns after the clock, and correction-buffer and bin data
5.1 ns after it, so each read is captured by a flop at the macro pins.

Clocks, resets and crossings
----------------------------

===========  ========  ==========================================================================
Clock        Period    Domain
===========  ========  ==========================================================================
pix_clk      8.0 ns    everything but the APB slave and the register bank
apb_clk      20.0 ns   APB slave, control, pending taps, readback holding registers
===========  ========  ==========================================================================

The clocks are asynchronous. Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer in its domain. While ``scan_mode`` is high the
synchronizers hold their resets released.

``pix_rst_n`` alone (minimum 4 pix_clk cycles):

* clears counters, frame numbers, framing state, pairing, tags, the sequencer, the monitor, the fit
  and its status, and sets active taps, active and fitted scale to zero;
* drops stream beats and holds ``out_tvalid`` low; after release both intakes wait for a TUSER;
* drops the commit acknowledge; a request still armed in the APB domain is then sampled at a later
  lead TUSER and loads as usual, while a commit whose acknowledge the APB domain has already seen is
  complete, so the active taps stay zero until the next commit;
* makes APB accesses that need the pixel domain (``SCALE``, ``STATUS``, ``ROW_CYCLES``) end with
  PSLVERR, including one already waiting, from the cycle in which the reset is asserted until the APB
  domain's copy of the pixel reset state is released, two or three apb_clk edges after the reset ends.

``apb_rst_n`` alone (minimum 4 apb_clk cycles):

* clears ``CTRL`` to its reset value, the commit request and armed state, and the readback request;
* leaves pending taps and readback holding registers as they are (data registers without reset);
* holds PREADY low on this instance's own addresses, so an access waits until the reset ends, while
  accesses to the other instance pass through; the instance decision flop has no reset, and loads
  the decision on every apb_clk edge while PSEL is low as well as in the setup phase, so the response
  outputs are known one edge after the bus is idle with a known address;
* the pixel domain sees the request fall within three pix_clk cycles and drops a sampled commit,
  long before a tap write can be accepted again.

==================  =====================  ==========================================================
Crossing            Scheme                 Notes
==================  =====================  ==========================================================
CTRL bits           two-flop synchronizer  quasi-static
commit request      two-flop synchronizer  four-phase with the acknowledge; pending taps are held
                                           stable while armed and are loaded only after the request
                                           is seen
commit acknowledge  two-flop synchronizer
readback request    two-flop synchronizer  four-phase; the pixel side copies scale snapshot, status
                                           snapshot and the monitor into a transfer register and
                                           holds it until the request falls
readback data       qualified              read by the APB domain only after the acknowledge is seen
pixel reset state   reset synchronizer     asynchronous set in the APB domain
==================  =====================  ==========================================================

All synchronizers, reset synchronizers, clock gates, lockup latches and SRAMs sit behind wrappers:
``slc_sync``, ``slc_reset_sync``, ``slc_clock_gate``, ``slc_lockup_latch``, ``slc_sram_256x32`` and
``slc_sram_512x64``.

The low-power revision ``slc_lp`` clocks three more register groups through gates of their own: the
row engine's window and the active taps on pix_clk, and the pending tap bank on apb_clk. Each gate is
open in exactly the cycles in which its group loads, so every value at the ports and in the registers
is that of this specification in every cycle (Low-power revision, Clock gates).

Frame sync
~~~~~~~~~~

``fsync_w`` is registered once in the pixel domain and leaves as ``fsync_e``. The registered pulse
copies the fitted scale and the status bits into the readback snapshot, so software reads both
instances as of one frame sync. A status bit that a fit sets reaches the snapshot one cycle after the
fitted scale, so a frame sync registered in that cycle shows it only at the next frame sync. A pixel
reset clears the snapshot. The transfer register that the APB domain reads has no reset and is loaded
only at a readback request, so a reset cannot change it while it is read.

Modes and scan
--------------

The modes are ``func`` and ``shift``. Scan is full, with mux-D scan flops, and eight chains per
instance. Chains 0 to 5 hold pix_clk flops and chains 6 and 7 apb_clk flops, so that no chain mixes
clocks; no chain ends on the first stage of a synchronizer. Each chain ends in a lockup latch that is
open while its clock is low, before ``scan_out_e``, so the hop into the abutted neighbour has half a
shift cycle of hold margin. The RTL holds the chains empty: ``scan_in_w[i]`` reaches the latch of
chain ``i`` directly, and the flow stitches the flops in between after a first placement.
``scan_en_w`` and ``scan_mode_w`` pass through to ``scan_en_e`` and ``scan_mode_e``. ``scan_en``
opens every clock gate through its test-enable pin. In shift mode both clocks run at 25 MHz (40 ns).

Register map
------------

The APB address is 13 bits. ``paddr[12]`` selects the instance (``inst_id``), and ``paddr[11:0]`` is
the byte address of a 32-bit register. Details, reset values and the outcome of colliding requests are
in the interface description.

=======  ============  =====  ============================================================================
Offset   Name          Acc.   Content
=======  ============  =====  ============================================================================
0x000    CTRL          RW     bit 0 CORR_EN (reset 1), bit 1 FIT_EN (reset 1)
0x004    COMMIT        RW     write 1 to bit 0 to arm; reads bit 0 armed
0x008    INFO          RO     bits 3:0 RANK, bit 8 inst_id
0x010    SCALE         RO     fitted scale at the last frame sync, I in 15:0, Q in 31:16
0x014    STATUS        RO     status bits at the last frame sync
0x018    ROW_CYCLES    RO     largest stray-row time since the pixel reset, in cycles, saturating
                              at 65,535
0x400    TAP           RW     pending taps: rank r, kernel k (0 column, 1 row), tap t at
                              ``0x400 + 0x80 r + 0x40 k + 4 t``; I in 9:0, Q in 25:16
=======  ============  =====  ============================================================================

Status bits (sticky since the pixel reset): 0 D_ZERO, 1 SCALE_SAT, 2 ROW_ABANDONED, 3 ROW_MISSING,
4 LEAD_FAULT, 5 LAG_FAULT, 6 LAG_UNPAIRED.

A write to TAP or COMMIT while a commit is armed ends with PSLVERR and changes nothing. An access to an
unmapped offset, or to the taps of a rank at or above ``RANK``, ends with PSLVERR; a read returns zero.
An address with bits 1:0 not zero counts as unmapped, and a write to a read-only register also ends
with PSLVERR and changes nothing.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, as the sign-off command times them,
so clock insertion is common to both ends of a port path.

=================  ==============================================================================
Budget             Derivation
=================  ==============================================================================
LB read            8.0 - 0.25 - 1.05 x 6.7 leaves about 0.7 ns before setup, so read data go
                   straight into flops at the macro pins
Stream inputs      4.0 ns outside leaves 3.75 ns to the first flop, so the input registers sit at
                   the north edge
Output stream      2.8 ns outside leaves about 4.9 ns from the output flops at the notch corner
APB                9 ns outside plus 2 ns for the west neighbour's feedthrough, so ``apbw_*`` is
                   constrained at 11 ns both ways
Feedthrough        at most 2.0 ns each way, request west to east and return east to west. The
                   east ports carry ``20 - 0.6 - 11 - 2 = 6.4`` ns of outside delay, so a
                   feedthrough path is an ordinary apb_clk path that meets its period only within
                   2.0 ns, with its hold check kept
Frame sync         4.0 ns in and out; the register sits near the east pin, so the long wire is on
                   the input side
Clock              insertion at most 3.0 ns and skew within 0.6 ns at every corner
IR drop            3% per rail shared out: 2.0% inside ``slc`` and 1.0% in the chip grid above it
Stray row          at most 3,200 cycles from its due time (plan 2,700)
Latency            at most 7 cycles from lag input to output (four in this design)
=================  ==============================================================================

Size
----

``RANK`` (default 2, range 2 to 6) is the top parameter. It sets the number of MACs in each lane and
in the row engine and the number of tap registers, and leaves throughput unchanged. The plan's estimate
is 20,000 synthesized cells plus 21,500 per rank. The chosen rank and the measured counts are recorded
in the run records.

RTL freeze
----------

The RTL is frozen at commit 34e439d, the last commit that changed ``rtl/``. The routed layout, its
whole sign-off run, the scan and reset checks on the netlists and the bench's coverage
(97.3% of lines, 95.1% of branches) called for no further RTL change. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

One change followed the freeze. The four-state reset check, read strictly, found ``apbw_pready``
and ``apbw_pslverr`` unknown in 213 of 487 samples after both resets while the bus was idle
(run ``reset-001``), against the requirement that no control output is unknown after reset. The
instance decision flop now loads on every apb_clk edge while PSEL is low, as well as in the setup
phase; it still has no reset, so an access whose setup phase falls in the first cycle after an APB
reset ends is answered by the right instance.
