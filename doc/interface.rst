Interface
=========

``slc`` takes a lead and a lag pixel stream and an APB port, and gives one corrected pixel stream. What
is seen at its ports and registers is described here, for the macro and for the test top ``slc_pair``.
The arithmetic of the bins, the stray map, the fit and the correction is given in the specification
(sections Number formats, Fit and Correction), and the reference model computes it bit for bit.

The two clocks are asynchronous. ``pix_clk`` runs at 125 MHz (8.0 ns) and ``apb_clk`` at 50 MHz
(20.0 ns), and both run at 25 MHz (40 ns) in scan shift. Function is specified at these frequencies
only. Inputs are sampled at the rising edge of their clock and outputs change after it, with two
exceptions. ``scan_out_e`` changes while its clock is low. Four paths carry no register: the APB request
from ``apbw_*`` to ``apbe_*``, the east return from ``apbe_prdata``, ``apbe_pready`` and
``apbe_pslverr`` to ``apbw_*`` while another instance answers, and ``scan_en_w`` and ``scan_mode_w`` to
``scan_en_e`` and ``scan_mode_e``. Each of these paths takes at most 2.0 ns from its input pin to its
output pin, which the timing constraints hold.

A cycle is a ``pix_clk`` cycle unless ``apb_clk`` is named. An edge is a rising edge, and edge n+k is
the k-th edge of the same clock after edge n.

Ports of slc
------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir.
     - Clock
     - Function
   * - ``pix_clk``
     - in
     -
     - pixel clock
   * - ``apb_clk``
     - in
     -
     - APB clock
   * - ``pix_rst_n``
     - in
     -
     - pixel-domain reset, active low, asserts asynchronously
   * - ``apb_rst_n``
     - in
     -
     - APB-domain reset, active low, asserts asynchronously
   * - ``inst_id``
     - in
     - static
     - instance strap, compared with ``apbw_paddr[12]``
   * - ``lead_tvalid``, ``lead_tdata[31:0]``, ``lead_tuser``, ``lead_tlast``
     - in
     - pix_clk
     - lead stream: beat valid, pixel (I in 15:0, Q in 31:16), start of frame, end of line
   * - ``lag_tvalid``, ``lag_tdata[31:0]``, ``lag_tuser``, ``lag_tlast``
     - in
     - pix_clk
     - lag stream, the same frame 72 lines later, same format
   * - ``out_tvalid``, ``out_tdata[31:0]``, ``out_tuser``, ``out_tlast``
     - out
     - pix_clk
     - corrected stream, same format, four cycles after the lag stream
   * - ``apbw_psel``, ``apbw_penable``, ``apbw_pwrite``, ``apbw_paddr[12:0]``, ``apbw_pwdata[31:0]``
     - in
     - apb_clk
     - APB request from the west
   * - ``apbw_prdata[31:0]``, ``apbw_pready``, ``apbw_pslverr``
     - out
     - apb_clk
     - APB response to the west, from registers of this instance, or the east neighbour's passed
       through without a register
   * - ``apbe_psel``, ``apbe_penable``, ``apbe_pwrite``, ``apbe_paddr[12:0]``, ``apbe_pwdata[31:0]``
     - out
     - apb_clk
     - the west request, passed through without a register
   * - ``apbe_prdata[31:0]``, ``apbe_pready``, ``apbe_pslverr``
     - in
     - apb_clk
     - APB response of the east neighbour
   * - ``fsync_w``
     - in
     - pix_clk
     - frame sync from the west
   * - ``fsync_e``
     - out
     - pix_clk
     - ``fsync_w`` registered once
   * - ``scan_en_w``, ``scan_mode_w``
     - in
     -
     - scan enable and scan mode, low in functional operation
   * - ``scan_in_w[7:0]``
     - in
     - both
     - scan chain inputs, chains 0 to 5 on ``pix_clk`` and 6 and 7 on ``apb_clk``
   * - ``scan_en_e``, ``scan_mode_e``
     - out
     -
     - ``scan_en_w`` and ``scan_mode_w`` passed through buffers, without a register
   * - ``scan_out_e[7:0]``
     - out
     - both
     - scan chain outputs, each from a lockup latch

Ports of slc_pair
-----------------

``slc_pair`` holds ``u_f0`` (``inst_id`` 0, west) and ``u_f1`` (``inst_id`` 1, east), abutted. The
stream ports of each instance appear with the prefix ``f0_`` or ``f1_`` (for example ``f0_lead_tdata``,
``f1_out_tvalid``). ``pix_clk``, ``apb_clk``, ``pix_rst_n`` and ``apb_rst_n`` are shared by both
instances. The west ports of ``u_f0`` (``apbw_*``, ``fsync_w``, ``scan_*_w``) and the east ports of
``u_f1`` (``apbe_*``, ``fsync_e``, ``scan_*_e``) keep their names, and the east ports of ``u_f0`` meet
the west ports of ``u_f1``. At the ports of the pair, ``fsync_e`` follows ``fsync_w`` by two cycles and
each scan chain is the chain of ``u_f0`` followed by that of ``u_f1``.

Streams
-------

A beat is a rising edge of ``pix_clk`` with TVALID high. The streams have no TREADY: the macro takes
each input beat, and the receiver of the output stream must take each output beat. TDATA carries a
signed 16-bit I in bits 15:0 and Q in bits 31:16.

=====================  ================================================================================
Item                   Rule
=====================  ================================================================================
Line                   640 beats, TLAST on beat 639
Frame                  480 lines, TUSER on beat 0 of line 0
Gaps                   TVALID may be low in any cycle
Lag stream             the frame of the lead stream, starting 72 lines after it within the window
                       given in Stray rows, with the line and frame period of the lead stream
Lag line end           at least four cycles with ``lag_tvalid`` low after each lag TLAST
Line and frame timing  the design is sized for 800-cycle lines and 520-line frames (416,000 cycles).
                       Frames may be shorter than 520 lines: the next lead TUSER may come in any cycle
                       after the TLAST of line 479 (Framing).
=====================  ================================================================================

Stray rows
~~~~~~~~~~

Stray row q of a frame is computed from bin rows q-15 to q+15 and written into slot q mod 4 of the
correction buffer, where the lag stream reads it. In the table, T is the edge that samples the TLAST
beat of the lead line named.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Timing
   * - Bin row q complete
     - edge T+5, for the TLAST of lead line 4q+3
   * - Stray row q due
     - when bin row q+15 is complete, for q up to 104. Rows 105 to 119 fall due on a cadence of
       3,200 cycles after bin row 119 is complete, row 105 first, so row 119 is due 48,000 cycles
       after it.
   * - Stray row q starts
     - two edges after it is due (edge T+7 for the TLAST of lead line 4q+63) if the row engine is
       free. Rows start in order, and a row that finds the engine busy starts 2,721 cycles after the
       row before it started, or up to two cycles later where binning writes delay that row.
   * - Last write of row q
     - 2,723 cycles after its start, up to 2,725 where binning writes take the line buffer while the
       row is computed. The row can be read from the next edge on.
   * - Row q overwritten
     - when row q+4 starts
   * - Row q abandoned
     - if it has not started when bin row q+16 is complete, when row 0 of the next frame falls due
       (rows 105 to 119), or when its frame faults (Framing). In release 1.4 a row q from 105 to 119
       is also abandoned if it has not started when bin row q-104 of the next frame is complete, whose
       slot is the one below its oldest input

The lag stream reads row j for the first time at the first beat of lag line 4j-2, whose column 0 it
fetches ahead of the beat and fetches again while the row is missing, and for the last time at the third
edge after the edge that samples beat 633 of lag line 4j+5. With both streams in 800-cycle lines of 640
consecutive beats, every row is in the buffer when the lag stream needs it if each lag line y starts
between 55,375 and 59,211 cycles after lead line y, that is from 2,225 cycles before to 1,611 cycles
after the nominal 57,600 (69.2 to 74.0 lines). A lag stream outside this window reads rows that are not
yet written (too early) or already overwritten (too late). Such a row counts as zero for the beats that
need it and sets ``ROW_MISSING``. TVALID gaps move the beats inside the window: a gap in a lag line
delays the beats after it, and a gap in a lead line delays the rows that its TLAST completes. The window
applies to every line, so the lag stream must keep the line and frame period of the lead stream.

Gaps in the lag stream
~~~~~~~~~~~~~~~~~~~~~~

A gap is a run of consecutive cycles with ``lag_tvalid`` low. The rule below is that of releases 1.3
and 1.4.

Inside an open lag frame, a gap that the window allows only delays the beats after it. This holds in
every line, between two lines and before a TLAST. Each beat after the gap is corrected with the rows
that are in the correction buffer when its columns are read. The correction reads the columns of a
line ahead of its beats: columns 0 and 1 as soon as the TLAST beat of the line before has passed, again
while a row they need is missing, and column c (2 to 159) at the third edge after the edge that
samples beat 4c-7 of the line. A row is in the buffer from the edge after its last write until the
edge at which row q+4 starts. A column read outside that span counts as zero for the row, and each
beat that uses the column sets ``ROW_MISSING``. A read up to two edges before or after either edge
may see the row or not. A row whose last write falls within 12 cycles before beat 0 may be seen or
missed by the beats that use columns 0 and 1, beat by beat.

A lag line that starts within the window of Stray rows therefore finds every row it needs, and so do
the beats after a gap as long as they come no later than the beats of a line that starts 1,611 cycles
late. The window bounds a gap too, because the line after it must start within the window again. With
800-cycle lines and 520-line frames a gap can last at most 3,992 cycles inside lines 0 to 478, 3,996
between two lines, and 35,992 inside line 479, whose next line is line 0 of the next frame.

A longer gap is taken as the end of the frame's stream. The limit is 8,192 idle cycles, or 65,535 from
the first beat of line 479 to its TLAST, so that gaps within the window keep a margin also at longer
line and frame periods. At the limit the correction turns to line 0 of the next frame. If the frame
then goes on, the rest of the line that the gap interrupted, or the whole next line if the gap fell
between two lines, leaves with its data unchanged, and each of its beats sets ``ROW_MISSING`` while
the frame is paired and ``CTRL.CORR_EN`` is set. The lines after that are corrected again. No limit
acts while the correction already waits for line 0: after line 479, after a lag fault, or after an
unpaired line. While it waits, a lag beat that is not a TUSER starts no line, so a next lag TUSER at
least four idle cycles after it finds line 0's first columns fetched. In release 1.3 such a beat (an
extra line, or a short or long line whose beats then stop without TLAST) leaves the next paired lag
frame with beats 0 to 9 of its line 0 not corrected and sets ``ROW_MISSING``. Releases 1.0 to 1.2 do
the same when the next lag TUSER comes fewer than 1,030 cycles after that beat.

A lag frame that is cut short and followed by a lag TUSER (a misplaced TUSER) has its line 0 corrected
from beat 0 when that TUSER comes at least 8,199 cycles after the last beat, or 65,542 cycles when the
frame was cut inside its line 479. With an earlier TUSER the data of beats 0 to 9 of that line are not
defined, as for a line that starts with too few idle cycles (Output stream), and they may set
``ROW_MISSING``. The later beats are corrected. At nominal frame timing a frame cut in lines 0 to 478 is
recovered, and one cut inside line 479 is not.

Releases 1.0 to 1.2 apply a limit of 1,023 idle cycles in every line, with recovery from 1,030, so a
gap of 1,023 cycles or more costs the rest of its line, or the next line, even inside the window. They
also apply it after line 479, where it starts the prefetch of line 0 again, and a lag TUSER within 7
cycles after that has beats 0 to 9 of its line 0 not defined.

The cases below assume a paired frame with ``CTRL.CORR_EN`` set, a lead stream at nominal timing and a
lag line that started on time before the gap. Mid-line is beat 320, and "before a TLAST" is the gap
before beat 639.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Gap
     - Where
     - Releases 1.3 and 1.4
     - Releases 1.0 to 1.2
   * - 1,022
     - anywhere
     - every beat corrected
     - every beat corrected
   * - 1,023
     - line 0 after its TUSER beat, mid-line, line 479
     - every beat corrected
     - the beats after the gap up to the TLAST leave unchanged with ``ROW_MISSING``
   * - 1,023
     - before a TLAST
     - every beat corrected
     - the TLAST beat alone leaves unchanged with ``ROW_MISSING``
   * - 1,023
     - between two lines
     - every beat corrected
     - the whole next line leaves unchanged with ``ROW_MISSING``
   * - 1,611
     - any of the above
     - every beat corrected, the lines after the gap starting up to 1,611 cycles late
     - as for 1,023
   * - 5,000, beyond the window
     - between lines 4j+5 and 4j+6
     - line 4j+6 starts 4,840 cycles late. Its columns 0 and 1 were read before the gap, while row
       j+1 was still in the buffer, so beats 0 to 5 are corrected. Row j+1 is overwritten 4,646
       cycles after the nominal start of the line, and columns 2 to 159 take it as zero. From beat 6
       on each beat uses such a column and sets ``ROW_MISSING``, and from beat 10 on the beats are
       corrected with row j+2 alone. The lines after it read row j+1 as zero too until the stream
       is back within the window
     - the whole of line 4j+6 leaves unchanged with ``ROW_MISSING``
   * - 40,000, beyond the window
     - line 479, mid-line
     - line 479 reads row 119 alone, which is overwritten when row 3 of the next frame starts,
       35,846 cycles after the nominal start of the line. Beats 320 to 325 use columns read before
       the gap and are corrected. From beat 326 on each beat uses a column read after the gap, which
       counts as zero, and sets ``ROW_MISSING``, and from beat 330 on the data leave unchanged
     - the rest of line 479 leaves unchanged with ``ROW_MISSING``
   * - 8,191
     - line 0, mid-line, before a TLAST, between two lines
     - every beat corrected where its rows are still in the buffer
     - as for 1,023
   * - 8,192
     - line 0, mid-line, before a TLAST
     - the rest of the line leaves unchanged with ``ROW_MISSING``, also where its rows would still
       be in the buffer
     - as for 1,023
   * - 8,192
     - between two lines
     - the whole next line leaves unchanged with ``ROW_MISSING``
     - as for 1,023
   * - 65,534
     - line 479, mid-line
     - every beat corrected where its rows are still in the buffer
     - as for 1,023
   * - 65,535
     - line 479, mid-line
     - the rest of the line leaves unchanged with ``ROW_MISSING``
     - as for 1,023

Other line periods, with both streams at line period P, 520-line frames and the lag stream 72 lines
later, have these effects:

=================  ================================================================================
Line period P      Effect
=================  ================================================================================
828 or more        rows 105 to 119 keep the 3,200-cycle cadence while the lag stream moves slower,
                   so they overwrite rows that the last lag lines of the frame still need
                   (``ROW_MISSING``)
767 to 827         none; every row starts when it falls due
766 or less        rows 105 to 119 keep the 3,200-cycle cadence while the lag stream moves faster,
                   so the last lag lines of each frame read rows not yet written (``ROW_MISSING``)
680 or less        four lines take less than 2,721 cycles, so rows start late and ``ROW_CYCLES``
                   rises above 2,727
673 or less        the delay grows by 2,721 - 4P cycles a row until a row is not started when bin row
                   q+16 is complete, and it is abandoned (``ROW_ABANDONED``)
=================  ================================================================================

Framing
~~~~~~~

Each intake counts the beats and lines of its stream. A TUSER beat opens a frame and is pixel (0, 0).
The following are framing faults of an open frame:

==================  ===============================================================================
Fault               Condition
==================  ===============================================================================
Short line          TLAST on a beat before beat 639
Long line           beat 639 without TLAST; the beats up to the next TLAST are out of frame
Extra line          a beat after line 479 that is not a TUSER
Misplaced TUSER     TUSER on any beat of an open frame other than the one after line 479 ends
==================  ===============================================================================

A fault sets ``LEAD_FAULT`` or ``LAG_FAULT``, and the frame stays faulty until the next TUSER. The
beat that raises a short line, long line or extra line fault is itself out of frame. A misplaced TUSER
faults the frame in progress and opens a new one, of which it is pixel (0, 0). While no frame is open,
beats are out of frame and raise no fault, and a TUSER opens a frame wherever it falls.

A frame stays open from its TUSER beat until it faults or the next TUSER arrives. A lead frame is whole
when line 479 ends without a fault, and it stays open through the blanking that follows. A TUSER there
opens the next frame without a fault, and any other beat there is an extra line fault of the whole
frame.

A lead fault stops binning of its frame. Rows of the frame that have started are completed and can be
read. Rows not yet started are abandoned, which sets ``ROW_ABANDONED``, and the frame's fit is
discarded, so the fitted scale keeps its value. This holds for every lead fault before row 119 of the
frame starts, also before its row 0 (a short line in line 10, for example) and in the blanking after
a whole frame, while its rows 105 to 119 are still due. A lag fault ends the correction of its frame.
The faulting beat and the rest of that frame leave unchanged.

A lead TUSER beat can fault in two ways, and from release 1.3 on each fault counts against the frame it
belongs to. A misplaced TUSER is a fault of the open frame, which is not whole: that frame's rows not
yet started are abandoned and its fit is discarded. A TUSER with TLAST on the same beat is a short
line of the frame that the beat opens. That frame is closed at once: none of its beats is binned,
none of its rows is computed, it has no fit, and its 120 rows are abandoned at the next lead TUSER.
The frame before it keeps what it had. If it was whole, its rows 105 to 119 go on falling due on the
cadence and are computed, its fit ends and the fitted scale takes the result, and the lag frame
paired with it is corrected to its end. A misplaced TUSER that also carries TLAST does both. Each of
these faults sets ``LEAD_FAULT``.

Releases 1.0 to 1.2 count both faults against the frame before the TUSER beat, so a TUSER with TLAST
after a whole frame also abandons that frame's rows not yet started and discards its fit.

Rows of a frame still due go on falling due on the cadence, and are computed, until row 0 of a later
frame is due, or, in release 1.4, until bin row q-104 of the next frame is complete (Stray rows),
however many lead TUSERs come in between. A frame closed at its TUSER beat never has a
row 0 due. The fit of a frame is discarded only when the frame faults or one of its rows is
abandoned. A whole frame keeps its last bin row (119), which completes at edge T+5 for the TLAST of
line 479, whatever lead TUSER follows that TLAST. Releases 1.0 to 1.3 count bin row 119 for the frame
only when no lead TUSER comes before it: a TUSER zero to two idle cycles after that TLAST abandons the
frame's rows 105 to 119 and discards its fit, and the late bin row may start rows of the new frame.

The cases below take lead frame n as whole and a lead TUSER with TLAST (frame x) in the blanking after
it, which the lead stream follows with frame n+1 at nominal timing, 416,000 cycles after frame n. The
lag stream replays every lead beat 72 lines later, frame x as a lag TUSER with TLAST. Frame n's rows
105 to 119 are still due and lag frame n, paired with it, is still running when frame x opens, and
rows 115 to 119 are still due when frame n+1 opens.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Seen
     - Releases 1.3 and 1.4
     - Releases 1.0 to 1.2
   * - Rows 105 to 119 of frame n
     - computed on the cadence, the last 48,000 cycles after bin row 119, through the TUSERs of frames
       x and n+1
     - those not yet started when frame x opens are abandoned (``ROW_ABANDONED``)
   * - Lag frame n
     - corrected to its end
     - lines that need an abandoned row read it as zero (``ROW_MISSING``), and lines that need only
       such rows leave unchanged
   * - Fit of frame n
     - ends as usual, and SCALE reads the scale fitted on frame n at the first frame sync after it
     - discarded, and SCALE keeps the scale fitted on frame n-1
   * - Active scale of frame n+1
     - the scale fitted on frame n, if ``CTRL.FIT_EN`` is set at its row 0
     - the scale fitted on frame n-1
   * - Frame x
     - ``LEAD_FAULT``. Never binned, no fit, its 120 rows abandoned at the TUSER of frame n+1
       (``ROW_ABANDONED``)
     - the same
   * - Lag replay of frame x
     - ``LAG_FAULT``, no pairing (Pairing)
     - ``LAG_FAULT``. It takes the pairing of the current lead frame, which is frame n+1
   * - Lag frame n+1
     - pairs with frame n+1 and is corrected
     - unpaired (``LAG_UNPAIRED``), so all its beats leave unchanged
   * - A commit armed before frame x's TUSER
     - sampled by frame x, which has no row 0, so it stays armed and loads at row 0 of frame n+1
     - the same
   * - The same TUSER beat after a faulty frame n
     - frame n has no rows left to abandon and no fit, so nothing changes for it. Frame x is as above
     - the same, and lag frame n+1 unpaired as above

Pairing
~~~~~~~

A lead frame can be paired from its TUSER beat until the next lead TUSER or a lead fault after its TUSER
beat. A whole lead frame can therefore still be paired in the blanking after it. A lag TUSER sampled at
the same edge as a lead TUSER still finds the lead frame before it. At a lag TUSER the lag frame pairs
with the current lead frame if that frame can be paired and has not been paired yet. The lag TUSER must
be sampled at least one edge after the lead TUSER of that frame. Otherwise the lag frame is unpaired,
passes unchanged and sets ``LAG_UNPAIRED``.

A fault on the TUSER beat itself does not prevent pairing. A lead frame whose TUSER beat carries TLAST
pairs with a lag TUSER that comes before the next lead TUSER, and since none of its rows is computed,
the lag frame reads every row as missing: its data leave unchanged and, while ``CTRL.CORR_EN`` is set,
it sets ``ROW_MISSING``.

A lag frame whose TUSER beat carries TLAST is closed at once and none of its beats is corrected. From
release 1.3 on it takes no pairing, so the next lag TUSER still finds the current lead frame. Like any lag
TUSER it sets ``LAG_UNPAIRED`` when it finds no lead frame that can be paired. This keeps the lag replay of a lead frame closed at its TUSER beat from taking the
pairing of the lead frame after it, which comes within 72 lines. Releases 1.0 to 1.2 let such a lag
frame take the pairing of the current lead frame, so that a further lag TUSER before the next lead
TUSER is unpaired.

A lead fault after the pairing leaves the lag frame paired. Its beats are corrected with the rows that
had started before the fault, and rows not started count as zero and set ``ROW_MISSING``. Lag lines
that need only such rows leave unchanged.

Output stream
~~~~~~~~~~~~~

Each lag beat leaves four cycles after it arrives. A lag beat sampled at edge n is driven on
``out_*`` from edge n+3, so the receiver samples it at edge n+4. ``out_tvalid`` repeats ``lag_tvalid``
with its gaps, and ``out_tuser`` and ``out_tlast`` copy the beat's TUSER and TLAST. ``out_tdata``,
``out_tuser`` and ``out_tlast`` have a meaning only while ``out_tvalid`` is high.

A lag beat is corrected while its frame is paired, has had no fault up to and including that beat,
and ``CTRL.CORR_EN`` is set. Its data are then ``sat(lag - U(y,x), 16)`` per component, where ``U`` is
the upsampled scaled stray map of the paired lead frame (specification, Correction). A row that is not
in the correction buffer counts as zero in ``U`` and sets ``ROW_MISSING``. Any other beat leaves with
its data unchanged, including beats out of frame and the beat that faults the frame.

If a lag line starts with fewer than four idle cycles after the TLAST before it, the corrected data
of its first beats are not defined: beats 0 to 4 with no idle cycle, 0 to 3 with one, 0 to 2 with two,
and beat 0 with three. The later beats of the line are corrected as usual. TVALID, TUSER and TLAST
pass in every case, and no status bit is set. Line 0 of a frame needs the four idle cycles: with fewer,
beats 0 to 9 of line 0 are not defined and may set ``ROW_MISSING``.
In releases 1.0 to 1.3 line 0 needs five idle cycles: with four, beats 0 to 9 of line 0 are not
corrected with the rows of columns 0 and 1 and set ``ROW_MISSING``.

APB
---

The port is an APB slave with wait states and PSLVERR, without byte strobes, so a write stores a
whole register. ``apbw_paddr[12]`` selects the instance, ``apbw_paddr[11:2]`` the register, and
``apbw_paddr[1:0]`` must be zero.

The instance decides in the setup phase whether the access is its own (``apbw_paddr[12] == inst_id``)
and keeps the decision in a flop for the access phase. The flop has no reset, so that an access just
after an APB reset is still answered by the right instance. It also loads on every ``apb_clk`` edge
while PSEL is low, so with the bus idle the response outputs follow the idle address one edge later:
for an address of this instance PREADY and PSLVERR are low, and for another they repeat the east
return. An access of this instance is answered on ``apbw_prdata``, ``apbw_pready`` and ``apbw_pslverr``.
For any other access these outputs repeat ``apbe_prdata``, ``apbe_pready`` and ``apbe_pslverr`` without
a register, within 2.0 ns. The request is passed to ``apbe_*`` without a register, within 2.0 ns, in all
modes and reset states.

Accesses to CTRL, COMMIT, INFO and TAP, accesses to unmapped offsets and writes to read-only
registers complete without wait states. A write takes effect at the ``apb_clk`` edge that ends its
setup phase, one cycle before the edge that completes it.

Reads of SCALE, STATUS and ROW_CYCLES fetch their values from the pixel domain through a request and
acknowledge handshake with a two-flop synchronizer in each direction. The request is raised at the
edge that ends the setup phase. It is seen at the second ``pix_clk`` edge after it and the transfer
register is loaded at the third, then the acknowledge is seen at the second ``apb_clk`` edge after that
and the response is given at the next. With ``Tpix`` and ``Tapb`` the two clock periods, a read whose
handshake is idle therefore takes at most 2 + ceil(3 ``Tpix`` / ``Tapb``) wait states. A read whose
setup phase ends before the previous such read's handshake has returned to idle raises its request up
to ceil(3 ``Tpix`` / ``Tapb``) cycles later. A synchronizer that resolves late adds one cycle of its
clock. A read waits without limit while ``pix_clk`` is stopped. At 125 MHz and 50 MHz:

====================================================================  =====================
Read of SCALE, STATUS or ROW_CYCLES                                   Wait states
====================================================================  =====================
two or more idle ``apb_clk`` cycles after the previous such read      3 or 4
one idle cycle after the previous such read                           3 to 5
directly after the previous such read                                 3 to 6
any of the above with synchronizers that resolve late                 at most 8
====================================================================  =====================

Read data
~~~~~~~~~

While the instance decision selects this instance, ``apbw_prdata`` shows a read data register of this
instance. The register is loaded at the edge that ends the setup phase of each access to this
instance and at each of its wait states in which the APB domain acts (Resets). A read loads the value it returns, which is zero in the wait
states of a read of SCALE, STATUS or ROW_CYCLES. A write loads the value that a read of the same
address would have returned before the write: the old value of CTRL, COMMIT or a tap, INFO for a
write to INFO, and zero for an unmapped offset or a write to SCALE, STATUS or ROW_CYCLES, whether the
write is accepted or ends with PSLVERR. The register then holds its value through idle cycles, accesses
to other instances and both resets until the next access to this instance. It has no reset.

PSLVERR
~~~~~~~

=========================================================  ==================================================
Access                                                     Outcome
=========================================================  ==================================================
Read or write of an unmapped offset (see below)            PSLVERR, no wait state, read data zero
Address with ``apbw_paddr[1:0]`` not zero                  as unmapped
Write to INFO, SCALE, STATUS or ROW_CYCLES                 PSLVERR, no wait state, nothing changes
Write to TAP or COMMIT while a commit is armed             PSLVERR, no wait state, nothing changes
Read of SCALE, STATUS or ROW_CYCLES during a pixel reset   PSLVERR, no wait state, read data zero
                                                           (window in Resets)
=========================================================  ==================================================

Registers
---------

All registers are 32 bits wide. Fields not listed read as zero and ignore writes.

==============================  ==============  ======  ===========  =========================================
Offset                          Name            Access  Reset        Domain of the content
==============================  ==============  ======  ===========  =========================================
0x000                           CTRL            RW      0x00000003   APB
0x004                           COMMIT          RW      0x00000000   APB
0x008                           INFO            RO      see below    strap and parameter
0x010                           SCALE           RO      0x00000000   pixel, snapshot at frame sync
0x014                           STATUS          RO      0x00000000   pixel, snapshot at frame sync
0x018                           ROW_CYCLES      RO      0x00000000   pixel, at the read
0x400 + 0x80 r + 0x40 k + 4 t   TAP             RW      none         APB
==============================  ==============  ======  ===========  =========================================

CTRL and COMMIT take their reset values from ``apb_rst_n``. SCALE, STATUS and ROW_CYCLES read as
zero after ``pix_rst_n`` until the pixel domain gives them new values. The unmapped offsets are 0x00C,
0x01C to 0x3FC, and 0x400 + 0x80 x ``RANK`` to 0xFFC.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Field
     - Bits
     - Reset
     - Meaning
   * - CTRL.CORR_EN
     - 0
     - 1
     - correct paired lag frames; takes effect beat by beat
   * - CTRL.FIT_EN
     - 1
     - 1
     - at row 0 of a frame the active scale takes the fitted scale; while clear it keeps its value
   * - COMMIT.ARMED
     - 0
     - 0
     - write 1 to arm a commit, write 0 to do nothing; reads 1 from the write until the APB domain has
       seen the load
   * - INFO.RANK
     - 3:0
     - ``RANK``
     - the kernel rank of the build (2)
   * - INFO.INST_ID
     - 8
     - strap
     - the level of ``inst_id``
   * - SCALE.I, SCALE.Q
     - 15:0, 31:16
     - 0
     - fitted scale at the last frame sync, signed, 13 fraction bits
   * - STATUS
     - 6:0
     - 0
     - status bits at the last frame sync, see below
   * - ROW_CYCLES
     - 15:0
     - 0
     - largest stray-row time since the pixel reset, in cycles, saturating at 65,535
   * - TAP.I, TAP.Q
     - 9:0, 25:16
     - none
     - pending tap, signed 10-bit, 9 fraction bits

TAP holds tap ``t`` (0 to 15, 0 the centre) of kernel ``k`` (0 column, 1 row) of rank ``r`` (below
``RANK``). The pending taps are data registers without reset. After power-up they hold unknown values,
so all taps of the ranks below ``RANK`` must be written before the first commit, and they keep their values through
both resets.

The status bits are sticky from the pixel reset on. Each is set by the event in the table and cleared
only by ``pix_rst_n``.

===  ===============  ===========================================================================
Bit  Name             Set when
===  ===============  ===========================================================================
0    D_ZERO           a fit ends with D = 0; the fitted scale keeps its value
1    SCALE_SAT        a fit saturates a component of the scale (``|N| >= 4D``)
2    ROW_ABANDONED    a stray row is abandoned
3    ROW_MISSING      a corrected lag beat needs a stray row that is not in the correction buffer
4    LEAD_FAULT       a framing fault of the lead stream
5    LAG_FAULT        a framing fault of the lag stream
6    LAG_UNPAIRED     a lag TUSER finds no lead frame to pair with
===  ===============  ===========================================================================

Taps, commit and frame boundary
-------------------------------

Taps are written to the pending registers and take effect together at a frame boundary:

#. Software writes the taps of the ranks below ``RANK``. A TAP write enters the pending taps at the
   ``apb_clk`` edge that completes it.
#. Software writes 1 to ``COMMIT.ARMED``. From then on writes to TAP and COMMIT end with PSLVERR.
#. At each lead TUSER the pixel domain samples the synchronized commit request. The first lead frame
   whose TUSER samples it loads the whole pending set into the active taps at the edge R at which its
   stray row 0 starts. R is the seventh edge after the edge that samples the TLAST beat of lead line
   63, or later if the row engine is still busy with a row of the previous frame (Stray rows).
#. The load is acknowledged back to the APB domain. ``COMMIT.ARMED`` clears at the third ``apb_clk``
   edge after edge R, or at the fourth when a synchronizer resolves late, and the taps can then be
   written again.

The reference points of the boundary are the ``apb_clk`` edge that completes the COMMIT write (PENABLE
and PREADY high) and the ``pix_clk`` edge that samples the lead TUSER beat. A commit that completes more
than two cycles before that edge applies to that frame. One that completes more than two cycles after
it applies to the next frame. Within two cycles either way the frame is not determined, but the whole
set loads at one row 0 or not at all. If the sampling frame ends before its row 0 starts (a lead fault
before bin row 15, or row 0 abandoned), the commit stays armed and loads at row 0 of the next frame.

The stray map of lead frame n is computed with the taps and the active scale of its row 0, and it
corrects the lag frame that pairs with lead frame n. Out of reset the active taps and the active scale
are zero, so the lag stream passes with its data unchanged.

Fit and readback
----------------

The fit of a lead frame sums its 556 border bins while its stray rows 0 to 119 are computed, and
divides when row 119 is done. The fit ends at the edge at which the fitted scale takes the result and
``D_ZERO`` or ``SCALE_SAT`` is raised when it applies. That edge follows the last write of row 119 by
41 cycles, by 26 when one component saturates, by 11 when both do, and by 5 when D = 0, which leaves
the fitted scale unchanged. Row 119 is due 48,000 cycles after bin row 119, so at nominal timing the
fit of frame n ends 50,771 cycles after the edge that samples the TLAST beat of its lead line 479, in
lead line 23 of frame n+1 and long before row 0 of frame n+1. A row 0 that falls due while row 119
is in the engine, which frames shorter than 520 lines at short line periods give, starts when the
engine is free, and the fit of the frame before ends as usual, at most 45 cycles later. In releases
1.0 to 1.3 such a row 0 clears the running fit, and the fitted scale keeps its value.

At row 0 of the next frame the active scale takes the fitted scale if ``CTRL.FIT_EN`` is set then. A row
0 that starts before the previous frame's fit ends takes it at edge F+1 for a fit that ends at edge F,
counting ``FIT_EN`` as for a row 0 that starts at edge F+1, and before the row's first stray bin is
scaled. The scale fitted on frame n therefore scales the stray map of frame n+1. A lead fault or an
abandoned row of the row's own frame between its start and edge F only discards that frame's fit. In
release 1.4 such an event also cancels the load, and the active scale keeps its value. A frame with a
lead fault or an abandoned row keeps the previous fitted scale. ``FIT_EN`` reaches the pixel domain
through a two-flop synchronizer. For a row 0 that starts at edge R, a CTRL write whose setup phase
ends before ``pix_clk`` edge R-3 counts for that row 0, one whose setup phase ends after edge R-2
counts from the next frame on, and one in between may count either way.

The fitted scale and the status bits reach the registers through a snapshot that each frame sync
takes, so SCALE and STATUS of both instances belong to one frame sync. ROW_CYCLES is not part of the
snapshot. A read of SCALE, STATUS or ROW_CYCLES copies the snapshot and the monitor's present value
into a transfer register once the request reaches the pixel domain, and the read returns that copy.
The transfer register has no reset and is loaded only for a read, so a reset cannot change it while
it is read.

ROW_CYCLES is the largest time, over the stray rows written since the pixel reset, from the edge at
which a row falls due (Stray rows) to the edge of its last write into the correction buffer.
Abandoned rows do not count. While every row starts when it falls due, ROW_CYCLES reads 2,725 to
2,727, and 2,725 at nominal timing. A row that falls due while the engine is busy waits at most for
the row in the engine, so ROW_CYCLES stays below 5,446 (2,721 + 2,725), and its saturation at 65,535
is not reached.

Frame sync
----------

``fsync_w`` is sampled at each ``pix_clk`` edge and leaves as ``fsync_e`` one cycle later. In each
cycle in which ``fsync_e`` is high the snapshot takes the fitted scale and the status bits, so a pulse
longer than one cycle leaves the values of its last cycle. In ``slc_pair`` the east instance takes its
snapshot one cycle after the west one. During a pixel reset ``fsync_e`` is low, frame syncs are lost
and the snapshot is zero. After ``pix_rst_n`` rises, ``fsync_w`` is sampled from the third edge on, or
from the fourth when the reset synchronizer resolves late.

A status event and a frame sync are ordered by the edges at which they are sampled. With n the edge
that samples the beat that causes the event, a frame sync includes the event when its ``fsync_w`` is
sampled at the edge given below or later, and leaves it to the next frame sync when it is sampled
earlier:

=========================================================  ==========================================
Event                                                      ``fsync_w`` sampled at
=========================================================  ==========================================
framing fault of a beat (``LEAD_FAULT``, ``LAG_FAULT``)    n+2
lag TUSER that finds no lead frame (``LAG_UNPAIRED``)      n+3
lag beat that reads a missing row (``ROW_MISSING``)        n+3
row abandoned by a lead fault or a lead TUSER              n+3
row abandoned at a bin row, TLAST beat of its lead line    n+7
fit end at edge F: fitted scale                            F
fit end at edge F: ``D_ZERO``, ``SCALE_SAT``               F+1
=========================================================  ==========================================

A read of SCALE or STATUS returns the snapshot of the last frame sync that is registered before its
request reaches the pixel domain. The request is raised at the ``apb_clk`` edge that ends the read's
setup phase, or later if the read waits for the previous handshake. Counted in ``pix_clk`` edges after
that ``apb_clk`` edge, a frame sync whose ``fsync_w`` is sampled at the first such edge or earlier is
included, one sampled at the third edge or later is not, and one sampled at the second edge may be
either.

A read of SCALE or STATUS whose setup phase directly follows another such read raises its request
when the previous handshake has returned to idle, one or two ``apb_clk`` edges after its setup phase
ends, or three with a late synchronizer. Its window counts from those edges. A frame sync sampled at
or before the first ``pix_clk`` edge after the first of them is included, one sampled at or after the
third ``pix_clk`` edge after the last of them is not, and one in between may be either.

Resets
------

Each domain has its own active-low reset. It asserts asynchronously and is released through a
two-flop reset synchronizer, so the domain leaves reset at the second edge of its clock after the
input rises, or at the third when the first stage resolves late. Both clocks must run while a reset
is released. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``pix_rst_n``
     - 4 ``pix_clk`` cycles
     - Clears the intakes, binning, the schedule, the pairing and the slot tags, the fit, the monitor,
       the status bits, the snapshot and ``fsync_e``, and sets the active taps, the active scale and the
       fitted scale to zero. Stream beats are dropped and ``out_tvalid`` is low. Beats sampled at the
       first two edges after the input rises, and possibly the third, are dropped too, and each intake
       then waits for a TUSER. The APB domain's copy of the pixel reset state asserts with
       ``pix_rst_n`` without a clock, so every pixel reset, the minimum of four ``pix_clk`` cycles
       included, is seen there, and that copy is released at the second or third ``apb_clk`` edge
       after ``pix_rst_n`` rises. A read of SCALE, STATUS or ROW_CYCLES whose setup phase ends while
       that copy is asserted ends with PSLVERR, without wait states and with read data zero, and one
       already waiting
       gets PREADY and PSLVERR after the next ``apb_clk`` edge. The APB registers, the pending taps and
       an armed commit are kept.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - Sets CTRL to 0x3 and clears the arming, the commit request and the readback request. A commit
       that is armed but not loaded is withdrawn, and the pixel domain sees that within three cycles.
       Pending taps and the transfer register keep their values. Accesses to this instance wait with
       PREADY low, and accesses to the other instance pass through. The pixel domain, the streams and
       the active taps and scale run on.
   * - both
     - both of the above
     - Both effects. After both, CTRL reads 0x3, COMMIT 0, and SCALE, STATUS and ROW_CYCLES 0.

After the end of a reset the following holds:

* The APB domain leaves reset at the second ``apb_clk`` edge after ``apb_rst_n`` rises and acts from
  the third. An access to this instance whose setup phase ends before the third edge is held with
  PREADY low. An access to CTRL, COMMIT, INFO or TAP, or to an unmapped offset, then completes at the
  fourth edge. A read of SCALE, STATUS or ROW_CYCLES raises its request at the third edge and completes
  at the seventh or eighth. Each synchronizer that resolves late, the reset synchronizer included,
  adds one edge.
* A read of SCALE, STATUS or ROW_CYCLES whose setup phase ends at the first or second ``apb_clk`` edge
  after ``pix_rst_n`` rises ends with PSLVERR, because the APB domain's copy of the pixel reset state
  is released through its own synchronizer. One ending at the fourth edge or later completes normally,
  and at the third edge either outcome may occur.
* When both resets end, a read of SCALE, STATUS or ROW_CYCLES that waited through them completes with
  data if ``pix_rst_n`` rose at least one ``apb_clk`` cycle before ``apb_rst_n``, and ends with PSLVERR
  if it rose two or more ``apb_clk`` cycles after it. In between either outcome may occur.
* The first beat accepted after a pixel reset is sampled at the third or fourth edge after
  ``pix_rst_n`` rises. Lag beats from then on leave unchanged until a paired frame starts.

After power-up the pending taps and the transfer register are unknown until written or read, and
``apbw_prdata`` is unknown until the first access to this instance. The instance decision is unknown until the first ``apb_clk`` edge with PSEL low or in a setup
phase, with a known ``apbw_paddr[12]``.

Scan
----

===========  ===============  =============  ========================================================
Mode         ``scan_mode_w``  ``scan_en_w``  Behaviour
===========  ===============  =============  ========================================================
func         0                0              functional operation
shift        1                1              the scan flops take their scan inputs, the clock gates
                                             are open, both clocks at 40 ns
capture      1                0              functional clocking with the resets held released; not
                                             a timed mode
===========  ===============  =============  ========================================================

While ``scan_mode_w`` is high the reset synchronizers hold both domains out of reset, and the APB
domain's copy of the pixel reset state is held released. The synchronizers' own flops are on the
chains and still reset from the pins, so ``pix_rst_n`` and ``apb_rst_n`` must stay high during scan.
``scan_en_w`` selects the scan inputs of the flops and opens the clock gates in any mode, so it must
be low in functional operation.

With ``scan_mode_w`` low and ``scan_en_w`` high the flops also take their scan inputs, but the reset
synchronizers are not held. Their flops shift with the chains and pass the shifted values to the
asynchronous resets of both domains, so the chains neither hold nor shift a defined pattern. This
combination is not a mode of the macro.

The two shift clocks need no phase relation, since no chain crosses between them. Capture is not
timed by the constraints. Its paths are the functional ones, which are timed at 8.0 ns and 20.0 ns,
so each clock may pulse at its functional period or longer, the shift period included. Paths between
the two clocks have no hold check, so a flop that takes data from the other clock's domain (the first
stage of a synchronizer, a register that a handshake qualifies) captures an undefined value when the
other clock pulses in the same capture.

The macro has eight chains. Chains 0 to 5 hold ``pix_clk`` flops and chains 6 and 7 ``apb_clk`` flops,
so no chain mixes clocks. Chain i runs from ``scan_in_w[i]`` through its flops to the lockup latch
``u_lockup<i>``, which is open while the chain's clock is low and drives ``scan_out_e[i]``. The latch
passes the last flop's value after the falling edge, so the first flop of the next instance takes it
at the following rising edge. The chains do not invert, and ``scan_out_e[i]`` repeats ``scan_in_w[i]``
after as many rising edges as chain i has flops. In the RTL the chains are empty and ``scan_in_w[i]``
reaches the latch directly. The flow stitches the flops in after a first placement, by location, in
bands of equal count from north to south, one chain to a band. The order of the flops on each chain is
therefore set anew by each layout, and the chains of one clock differ by at most one flop. The
scan-shift run on the routed netlist of ``route-003`` traced these lengths:

=====  ===========  =======
Chain  Clock        Flops
=====  ===========  =======
0      ``pix_clk``  1,704
1      ``pix_clk``  1,705
2      ``pix_clk``  1,704
3      ``pix_clk``  1,705
4      ``pix_clk``  1,704
5      ``pix_clk``  1,705
6      ``apb_clk``  664
7      ``apb_clk``  665
=====  ===========  =======

Release 1.3 adds seven registers, each stitched into the chain of the register beside it, so its
chains of one clock differ by up to five flops. The scan-shift run on the ECO's layout netlist
(``eco2-001``) traced these lengths:

=====  ===========  =======
Chain  Clock        Flops
=====  ===========  =======
0      ``pix_clk``  1,704
1      ``pix_clk``  1,706
2      ``pix_clk``  1,704
3      ``pix_clk``  1,706
4      ``pix_clk``  1,709
5      ``pix_clk``  1,705
6      ``apb_clk``  664
7      ``apb_clk``  665
=====  ===========  =======

Release 1.4 adds no register and keeps these chains.

``scan_en_e`` and ``scan_mode_e`` repeat ``scan_en_w`` and ``scan_mode_w`` through buffers, without a
register.

After scan both resets must be pulsed. They restore the registers that have a reset, while the pending
taps and the transfer register keep the values that scan left in them, so the taps must be written
again before the next commit.

Where requests meet
-------------------

The single-port memories inside the macro are shared in a fixed order (specification, Line buffer).
No order there changes a result or the timing at the ports. Wherever requests meet at the ports and
registers, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - TAP write while a commit is armed, including during the load
     - PSLVERR and the tap is unchanged. The arming lasts until the APB domain has seen the load, so a
       tap write never meets a load.
   * - COMMIT write, of 1 or 0, while armed
     - PSLVERR, nothing changes
   * - TAP read or CTRL access while armed
     - completes normally
   * - COMMIT write soon after ``ARMED`` clears at ``apb_clk`` edge X
     - accepted if its setup phase ends after edge X, and armed at once. Its request rises at the edge
       that completes the write, but not before the acknowledge of the previous commit has fallen,
       which is at edge X+3 or X+4 (X+5 with a late synchronizer). The frame boundary counts from the
       edge at which the request rises.
   * - Commit armed during a frame
     - applies to the next frame whose TUSER samples it, never to the frame streaming
   * - Commit near a lead TUSER
     - the frame is determined outside two cycles either way of the TUSER, see Taps, commit and frame
       boundary; the set loads whole or not at all
   * - ``apb_rst_n`` with a commit armed and not yet loaded
     - the commit is withdrawn and no part of it loads if the reset asserts before ``pix_clk`` edge
       R-4, with R the edge at which the row 0 that would load it starts. If it asserts after edge R-3
       the set loads whole at R, and between the two edges either may occur. ``COMMIT`` reads 0 after
       the reset in every case.
   * - ``pix_rst_n`` with a commit armed and not yet loaded
     - the active taps reset to zero, and the commit loads at the first row 0 after the reset
   * - ``pix_rst_n`` after a load that the APB domain has seen
     - the commit is complete and the active taps stay zero until the next commit
   * - ``pix_rst_n`` asserted after a load at edge R and before the first ``apb_clk`` edge after R
     - the APB domain never sees the acknowledge, ``ARMED`` stays 1, and the commit loads again at
       the first row 0 after the reset
   * - ``pix_rst_n`` asserted between the first and the second ``apb_clk`` edge after a load
     - either of the two rows above. ``ARMED`` reaches its final value by the third ``apb_clk`` edge
       after ``pix_rst_n`` asserts (the fourth with a late synchronizer) and then tells which: while
       it reads 1, the commit will load again at the first row 0 after the reset.
   * - CTRL write of ``CORR_EN``
     - lag beats sampled after the ``apb_clk`` edge that completes the write follow the new value.
       Beats sampled during the write's access phase may follow either.
   * - CTRL write of ``FIT_EN``
     - sampled when row 0 starts at edge R. A write whose setup phase ends before ``pix_clk`` edge
       R-3 counts for that row 0, one whose setup phase ends after edge R-2 does not, and one in
       between may count for either frame.
   * - ``apb_rst_n`` and CTRL
     - acts on ``CORR_EN`` and ``FIT_EN`` as a CTRL write of 0x3 whose setup phase ends when the
       reset asserts
   * - Access to this instance during its APB reset
     - held with PREADY low until the domain acts again, then completes at the edge given in Resets
   * - ``apb_rst_n`` during an access to this instance
     - the access is held and executed again once the reset ends, so a write is applied to the reset
       state and a read returns the value after the reset. Nothing that the access does takes effect
       before the domain acts again. A TAP write that an armed commit refused before the reset is
       then accepted without PSLVERR into the pending taps, and takes effect at the next commit.
       Neither the pending taps nor the read data register load during the reset, whichever of the
       bank's registers the reset's assertion reaches first. Releases 1.0 to 1.3 load the held write
       into the pending taps and the read data register at each ``apb_clk`` edge of the reset, and
       releases 1.4 and 1.5 can still load it at an edge within a gate delay after the reset
       asserts, so a commit can load a tap write that it refused
   * - Access to the other instance during this instance's APB reset
     - passes through unaffected
   * - Read of SCALE, STATUS or ROW_CYCLES during a pixel reset
     - PSLVERR without wait states, read data zero, see Resets
   * - ``pix_rst_n`` while such a read waits
     - PREADY and PSLVERR after the next ``apb_clk`` edge, with read data zero. If the transfer
       completes at that same edge, PSLVERR comes with the transferred data.
   * - Two reads of SCALE, STATUS or ROW_CYCLES back to back
     - the second waits until the first handshake is idle, with up to two more wait states (APB), and
       its frame-sync window moves with its request (Frame sync)
   * - Frame sync during such a read
     - the read returns the snapshot as defined in Frame sync; the new snapshot is seen by the next read
   * - Frame sync whose ``fsync_w`` is sampled at the edge at which a fit ends
     - the snapshot takes the new fitted scale but not yet its ``D_ZERO`` or ``SCALE_SAT`` bit, which
       the next frame sync shows
   * - Frame sync near a status event
     - ordered by the edges in Frame sync
   * - Frame sync during a pixel reset
     - lost, and ``fsync_e`` stays low
   * - Lead TUSER while rows of an earlier frame are still due
     - those rows continue on the cadence until row 0 of a later frame is due, or, in release 1.4,
       until bin row q-104 of the next frame is complete (Stray rows). Any not started then
       are abandoned (``ROW_ABANDONED``), and that frame's fit is discarded. A misplaced TUSER
       faults only the frame in progress, and these rows carry on. A TUSER with TLAST abandons them
       at once in releases 1.0 to 1.2, and from release 1.3 on leaves them to be computed, since the frame
       it opens never has a row 0 due
   * - Lead beat other than a TUSER in the blanking after a whole frame
     - extra line fault (``LEAD_FAULT``). The frame's rows not yet started, among them rows 105 to 119
       while they are still due, are abandoned and its fit is discarded. The lag frame paired with it
       reads those rows as missing (``ROW_MISSING``).
   * - TUSER and TLAST on one lead beat
     - ``LEAD_FAULT``. The new frame opens, is never binned and pairs with the next lag TUSER, whose
       frame reads every row as missing (``ROW_MISSING``, data unchanged). Its 120 rows are abandoned
       at the next lead TUSER. From release 1.3 on the frame before it keeps its rows and its fit (Framing).
       In releases 1.0 to 1.2 it loses its rows not yet started and, if its fit has not ended, its fit
   * - TUSER and TLAST on one lag beat
     - ``LAG_FAULT``, and no beat of the lag frame is corrected. From release 1.3 on it takes no pairing,
       and sets ``LAG_UNPAIRED`` only when no lead frame can be paired.
       In releases 1.0 to 1.2 it takes the pairing of the current lead frame, so a further lag TUSER
       before the next lead TUSER is unpaired (``LAG_UNPAIRED``)
   * - Lead fault after a lag frame has paired with its frame
     - the lag frame stays paired. Rows started before the fault are used, the others count as zero
       and set ``ROW_MISSING``.
   * - Lag TUSER in an open lag frame before its line 479 ends
     - the open frame faults, and the new one pairs by the rule in Pairing
   * - Lag TUSER in the lead blanking after a whole lead frame
     - pairs with that lead frame if it has not been paired yet. Rows of that frame that are no
       longer in the buffer when the lag beats need them count as zero and set ``ROW_MISSING``. If
       the lead frame has been paired, the lag frame is unpaired.
   * - Lag TUSER before the TUSER of its lead frame
     - pairs with the lead frame before it if that frame can still be paired and has not been paired
       yet, with its rows missing as in the row above. Otherwise, as when its own lag frame has taken
       the pairing, the lag frame is unpaired and passes unchanged.
   * - Both instances on one bus (``slc_pair``)
     - both see each request at once. Only the instance whose ``inst_id`` equals ``apbw_paddr[12]``
       acts on it and answers, and ``u_f0`` returns that answer. The east return of ``u_f1`` is never
       returned.
   * - Two instances strapped alike
     - not allowed: both execute the writes to their address, and only the west one's response
       returns
   * - Resets of the pair released
     - each instance releases through its own synchronizers, so the two may leave reset one cycle apart
