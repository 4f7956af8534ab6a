Interface
=========

This is what is seen at the ports and registers of ``slc``, and of the test top ``slc_pair``. Number
formats, the frame timing and the stray-row schedule are in the specification.

Ports of slc
------------

All stream, frame-sync and pixel-domain ports are timed on ``pix_clk``; the APB ports on ``apb_clk``.

=====================  =====  =======  ===========================================================
Port                   Dir.   Edge     Function
=====================  =====  =======  ===========================================================
pix_clk                in     north    pixel clock, 125 MHz (25 MHz in shift)
apb_clk                in     north    APB clock, 50 MHz (25 MHz in shift), asynchronous
pix_rst_n              in     north    pixel-domain reset, active low, asynchronous assertion
apb_rst_n              in     north    APB-domain reset, active low, asynchronous assertion
inst_id                in     north    instance strap, compared with ``apbw_paddr[12]``
lead_tvalid            in     north    lead stream beat valid, no back-pressure
lead_tdata[31:0]       in     north    lead pixel, I in 15:0, Q in 31:16
lead_tuser             in     north    start of frame, on beat 0 of line 0
lead_tlast             in     north    end of line, on beat 639
lag_tvalid, lag_tdata, in     north    lag stream, the same frame 72 lines later, same format
lag_tuser, lag_tlast
out_tvalid             out    notch    corrected beat valid, four cycles after the lag beat
out_tdata[31:0]        out    notch    corrected pixel
out_tuser, out_tlast   out    notch    copies of the lag beat's TUSER and TLAST
apbw_psel              in     west     APB select
apbw_penable           in     west     APB enable
apbw_pwrite            in     west     APB write
apbw_paddr[12:0]       in     west     bit 12 instance, 11:0 byte address
apbw_pwdata[31:0]      in     west     write data
apbw_prdata[31:0]      out    west     read data, own or the east neighbour's
apbw_pready            out    west     ready, own or the east neighbour's
apbw_pslverr           out    west     error, own or the east neighbour's
apbe_psel .. pwdata    out    east     the west request, passed through without a register
apbe_prdata            in     east     read data of the east neighbour
apbe_pready            in     east     ready of the east neighbour
apbe_pslverr           in     east     error of the east neighbour
fsync_w                in     west     frame-sync pulse from the west
fsync_e                out    east     ``fsync_w`` registered once
scan_en_w              in     west     scan enable
scan_mode_w            in     west     scan mode
scan_in_w[7:0]         in     west     scan chain inputs
scan_en_e              out    east     ``scan_en_w`` buffered
scan_mode_e            out    east     ``scan_mode_w`` buffered
scan_out_e[7:0]        out    east     scan chain outputs, each from a lockup latch
=====================  =====  =======  ===========================================================

Ports of slc_pair
-----------------

``slc_pair`` holds ``u_f0`` (``inst_id`` 0, west) and ``u_f1`` (``inst_id`` 1, east). The stream ports of
each instance appear with the prefix ``f0_`` or ``f1_`` (for example ``f0_lead_tdata``, ``f1_out_tvalid``).
``pix_clk``, ``apb_clk``, ``pix_rst_n`` and ``apb_rst_n`` are shared. The west ports of ``u_f0``
(``apbw_*``, ``fsync_w``, ``scan_*_w``) and the east ports of ``u_f1`` (``apbe_*``, ``fsync_e``,
``scan_*_e``) keep their names. Between the instances, ``u_f0``'s east ports meet ``u_f1``'s west ports.

Streams
-------

Beats are counted only when TVALID is high. A frame opens on a TUSER beat. Lines are 640 beats with
TLAST on beat 639, and a frame has 480 lines. The framing faults are listed in the specification. A
faulty lead frame stops binning and its remaining stray rows until the next TUSER, and keeps the
previous scale. A faulty or unpaired lag frame passes unchanged from the fault on. The output stream
carries every lag beat, corrected or not, four cycles after it arrived, with its TUSER and TLAST, so
gaps in TVALID are kept. During a pixel reset both inputs are ignored and ``out_tvalid`` is low; after
the reset each intake waits for a TUSER.

APB
---

The access is APB with wait states and PSLVERR. An instance decides in the setup phase whether the
access is its own (``apbw_paddr[12] == inst_id``) and keeps that decision in a flop without reset for
the access phase. The flop also loads on every apb_clk edge while PSEL is low, so the response
outputs follow the idle bus's address one edge later and are never unknown with the bus idle. Own accesses are answered on ``apbw_prdata``, ``apbw_pready`` and ``apbw_pslverr``;
others return the east neighbour's response. The request always passes east unchanged.

Registers
---------

================  ======  ======  =====================================================================
Offset            Name    Reset   Content and access
================  ======  ======  =====================================================================
0x000             CTRL    0x3     bit 0 CORR_EN, bit 1 FIT_EN; read and write, no wait state
0x004             COMMIT  0x0     write bit 0 = 1 to arm a commit; reads bit 0 = armed
0x008             INFO    --      bits 3:0 RANK, bit 8 inst_id; read only
0x010             SCALE   0x0     fitted scale at the last frame sync (I 15:0, Q 31:16); read only
0x014             STATUS  0x0     status at the last frame sync; read only
0x018             ROW_CY  0x0     largest stray-row time since the pixel reset; read only
0x400..0x6FC      TAP     --      pending taps; I in 9:0, Q in 25:16; read and write
================  ======  ======  =====================================================================

Tap ``t`` of kernel ``k`` (0 column, 1 row) of rank ``r`` is at ``0x400 + 0x80 r + 0x40 k + 4 t``. Taps of a
rank at or above ``RANK`` are unmapped. Pending taps have no reset and read back as written.

STATUS bits are sticky since the pixel reset: 0 D_ZERO, 1 SCALE_SAT, 2 ROW_ABANDONED, 3 ROW_MISSING,
4 LEAD_FAULT, 5 LAG_FAULT, 6 LAG_UNPAIRED.

SCALE, STATUS and ROW_CYCLES live in the pixel domain. A read of one of them requests a transfer,
waits with PREADY low until the pixel domain has copied them into a transfer register, and then
completes. Reads and writes of other registers complete without wait states. A write to a read-only
register ends with PSLVERR.

Where requests meet
-------------------

==========================================  ====================================================================
Requests                                    Outcome
==========================================  ====================================================================
TAP write while a commit is armed           PSLVERR, the pending tap is unchanged
COMMIT write while armed                    PSLVERR, nothing changes
Commit armed near a lead TUSER              applies to the frame whose TUSER follows the request's arrival in
                                            the pixel domain; within two pixel cycles either side of the TUSER
                                            beat the frame is not determined, but the whole set loads at one
                                            row 0 or not at all
Commit armed during a frame                 applies to the next frame, never to the one streaming
APB reset with a commit armed or sampled    the commit is withdrawn; no part of it loads
Pixel reset with a commit armed             active taps reset to zero; the armed commit loads at the first
                                            row 0 after the reset
APB access during the own APB reset         waits with PREADY low until the reset ends, then completes
APB access during the other domain's reset  pixel-domain reads end with PSLVERR; others complete
Pixel reset during a readback wait          the access ends with PSLVERR
Frame sync during a readback                the transfer register holds the values copied at the request;
                                            the next read sees the new snapshot
Binning write against a lane read           the write goes first; lanes and their address counter stall one
                                            cycle, results are unchanged
Binning write against a fit read            the write goes first; the fit read waits one cycle
Fit read against a lane read                the fit read goes first; lanes stall one cycle
Correction-buffer write against a fetch     the write goes first; the fetch is for a slot whose tag is clear,
                                            and reads zero
Lead TUSER while old rows are still due     old rows continue on the cadence until row 0 of the new frame is
                                            due; any not started then is abandoned
Lag TUSER while a lag frame is open         the open frame ends as faulty; the new one pairs if its lead frame
                                            is open, has no fault and is not yet paired
Lead frame later than its lag frame         the lag frame is unpaired and passes unchanged
==========================================  ====================================================================
