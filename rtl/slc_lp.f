rtl/slc_sync.sv
rtl/slc_reset_sync.sv
rtl/slc_clock_gate.sv
rtl/slc_lockup_latch.sv
rtl/slc_sram_256x32.sv
rtl/slc_sram_512x64.sv
rtl/slc_intake.sv
rtl/slc_binning.sv
rtl/slc_line_buffer.sv
rtl/slc_column_lane.sv
rtl/lp/slc_row_engine.sv
rtl/lp/slc_sequencer.sv
rtl/lp/slc_stray_engine.sv
rtl/slc_fit.sv
rtl/slc_scale.sv
rtl/slc_correction.sv
rtl/slc_readback.sv
rtl/slc_apb.sv
rtl/lp/slc_regs.sv
rtl/lp/slc.sv
