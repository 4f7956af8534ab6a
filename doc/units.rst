Unit interfaces
===============

The units of ``slc`` connect as listed here. All signals are active high unless they end in ``_n``.
Every unit in the pixel domain has ``clk`` (pix_clk, or the gated lane clock for the lanes) and
``rst_n`` (the synchronized pixel reset). ``RANK`` is a parameter of every unit that depends on it.
A pulse lasts one cycle.

Packed tap vector
-----------------

``taps`` is ``RANK*2*16*20`` bits. Tap ``t`` of kernel ``k`` (0 column, 1 row) of rank ``r`` sits at
bit offset ``20 * ((r*2 + k)*16 + t)``, with I in its bits 9:0 and Q in bits 19:10. The same packing is
used for the pending taps (APB domain) and the active taps (pixel domain).

slc_intake
----------

==================  ====  =====================================================================
Port                Dir.  Meaning
==================  ====  =====================================================================
s_tvalid, s_tdata,  in    the stream's ports, captured in input registers
s_tuser, s_tlast
beat_valid          out   a beat, any beat, two cycles after the port beat
beat_data[31:0]     out   its TDATA
beat_user           out   its TUSER
beat_last           out   its TLAST
beat_good           out   the beat lies in an open frame with no fault so far, inside 640 x 480
beat_x[9:0]         out   pixel column, valid with beat_good
beat_y[8:0]         out   pixel line, valid with beat_good
frame_start         out   pulse with a TUSER beat (a frame opens)
frame_ok            out   level: a frame is open and has no fault; falls with the fault's beat
frame_whole         out   pulse with the TLAST of line 479 of a frame with no fault
fault               out   pulse when a framing fault is found
==================  ====  =====================================================================

slc_binning
-----------

==================  ===  ============================================================
beat_* , frame_*    in   from the lead intake
lbw_valid           out  line buffer write, always accepted
lbw_macro[2:0]      out  macro 0..4
lbw_addr[8:0]       out  ``16*slot + w div 5``
lbw_data[63:0]      out  two bins, even column in 31:0, I in the low half of each bin
row_done            out  pulse after the last word of a bin row is written
row_index[6:0]      out  its bin row (0..119)
row_slot[4:0]       out  its slot
==================  ===  ============================================================

slc_line_buffer
---------------

===================  ===  =============================================================
lbw_*                in   the binning write
fit_rd_valid         in   fit read request, held until granted
fit_rd_macro[2:0]    in
fit_rd_addr[8:0]     in
fit_rd_grant         out  ``fit_rd_valid & !lbw_valid``
fit_rd_data[63:0]    out  the granted macro's word, two cycles after the grant
lane_rd_valid        in   lane read request, all five macros at one address
lane_rd_addr[8:0]    in
lane_rd_grant        out  ``lane_rd_valid & !lbw_valid & !fit_rd_valid``
lane_rd_data[319:0]  out  macro m's word at bits 64m+63:64m, two cycles after the grant
===================  ===  =============================================================

Stray-row engine (slc_sequencer, slc_column_lane, slc_row_engine)
------------------------------------------------------------------

The sequencer owns the lanes' control, the row engine's start, the active taps and scale, the
schedule and the monitor. Its ports towards the rest of the macro:

=======================  ======  ================================================================
bin_row_done             in      from slc_binning row_done
bin_row_index[6:0]       in
bin_row_slot[4:0]        in
lead_frame_start         in      from the lead intake
lead_fault               in      from the lead intake
lead_frame_id[1:0]       out     steps at each lead frame_start
lead_frame_ok            out     the lead intake's frame_ok, passed on
lane_rd_*                out/in  to slc_line_buffer
lane_clk_en              out     enable of the lanes' clock gate
commit_req               in      synchronized commit request
commit_ack               out     to the synchronizer towards the APB domain
pending_taps             in      packed tap vector from slc_regs, stable while armed
fit_en                   in      synchronized CTRL.FIT_EN
fitted_scale[31:0]       in      from slc_fit
active_scale[31:0]       out     to slc_scale
row_start                out     pulse when a stray row starts
row_start_row[6:0]       out
row_start_slot[1:0]      out     ``row mod 4``, whose tag is cleared
row_frame_id[1:0]        out     frame of the row being computed
row_base_slot[4:0]       out     line-buffer slot of bin row 0 of that frame
fit_start                out     pulse with the start of row 0
fit_abort                out     pulse: a row of the frame being fitted was abandoned or the lead
                                 frame faulted
stray_valid              out     a stray bin S(q,c), at most one every 16 cycles
stray_row[6:0]           out
stray_col[7:0]           out
stray_frame[1:0]         out
stray_data[31:0]         out     S, I in 15:0
row_written              in      pulse from slc_scale at a row's last correction-buffer write
row_abandoned            out     pulse, for the status
row_cycles_max[15:0]     out     the monitor, saturating
=======================  ======  ================================================================

slc_scale
---------

=======================  ===  =================================================
stray_*                  in   from the row engine
active_scale[31:0]       in
cbw_valid                out  correction-buffer write
cbw_slot[1:0]            out
cbw_addr[7:0]            out  column
cbw_data[31:0]           out  T, I in 15:0
cbw_last                 out  with the write of column 159: sets the slot's tag
cbw_row[6:0]             out
cbw_frame[1:0]           out
row_written              out  pulse with cbw_last
=======================  ===  =================================================

slc_fit
-------

=======================  ======  ==========================
stray_*                  in      from the row engine
row_base_slot[4:0]       in
fit_start, fit_abort     in
fit_rd_*                 out/in  to slc_line_buffer
fitted_scale[31:0]       out     reset to zero
fit_done                 out     pulse when a division ends
d_zero, scale_sat        out     pulses, for the status
=======================  ======  ==========================

slc_correction
--------------

=========================  ===  ==================================================================
lag beat_*, frame_*        in   from the lag intake
lag_fault                  in   from the lag intake
lead_frame_id[1:0]         in
lead_frame_ok              in
lead_frame_start           in
corr_en                    in   synchronized CTRL.CORR_EN
cbw_*                      in   from slc_scale, priority over reads
row_start, row_start_slot  in   clear a tag
out_tvalid, out_tdata,     out  the output stream, from flops, four cycles after the lag port beat
out_tuser, out_tlast
row_missing                out  pulse, for the status
lag_unpaired               out  pulse, for the status
=========================  ===  ==================================================================

slc_readback (pixel side of the readback)
-----------------------------------------

=======================  ===  =============================================================
fsync_w                  in   port
fsync_e                  out  registered fsync_w
fitted_scale[31:0]       in
status pulses            in   d_zero, scale_sat, row_abandoned, row_missing, lead_fault,
                              lag_fault, lag_unpaired
row_cycles_max[15:0]     in
readback_req             in   synchronized request
readback_ack             out
readback_data[79:0]      out  transfer register: scale 31:0, status 47:32, row cycles 79:48
=======================  ===  =============================================================

slc_regs and slc_apb (APB domain)
---------------------------------

``slc_apb`` carries the west and east APB ports, the feedthroughs, the instance decision flop and
the return multiplexer, and talks to ``slc_regs`` over a simple register bus (``reg_sel``,
``reg_write``, ``reg_addr[11:0]``, ``reg_wdata``, ``reg_rdata``, ``reg_ready``, ``reg_error``).
``slc_regs`` holds CTRL, COMMIT, the pending taps and the APB side of the commit and readback
handshakes, with inputs ``commit_ack`` and ``readback_ack`` (synchronized), ``readback_data`` and
``pix_in_reset`` (the pixel reset state, synchronized into apb_clk with asynchronous set).

Low-power revision
------------------

The revision ``slc_lp`` changes three units, whose copies stand in ``rtl/lp``, and the two levels
above them, which pass a new input through. ``slc_row_engine``, ``slc_sequencer`` and ``slc_regs``
each take ``test_enable`` (``scan_en``), the test enable of their new clock gate. ``slc_row_engine``
clocks its window through ``u_window_gate``, enabled by the window's shift, and the window's registers
load in every cycle of that clock; ``slc_sequencer`` clocks the active taps through ``u_taps_gate``,
enabled by the tap load, and ``slc_regs`` the pending tap bank through ``u_pending_gate``, enabled by
the OR of the 64 registers' write selects, both keeping their registers' selects. Every other port
and its timing is as listed above. The reference model is unchanged, since no value at a port or in a
register changes.
