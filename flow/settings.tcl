# paths
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design slc
set build_dir [env_or BUILD_DIR build/slc]
set netlist [env_or NETLIST build/synth/slc.v]
set sdc_file [env_or SDC constraints/slc_func.sdc]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list \
  $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
set site CoreSite

# floorplan
set floorplan_topology [env_or FLOORPLAN_TOPOLOGY column]
set utilization 0.63
# die height in um; empty: found for the utilization
set die_height {}
set aspect_ratio 1.3
set notch_width_share 0.30
set notch_height_share 0.35
set edge_margin 10.0
set halo_x 10.08
set halo_y 15.12
set channel_min 30.0
set east_strip_width 40.0
set east_pocket_height 220.0
set corner_channel_height 60.0
set correction_channel_width 40.0
set west_channel_width 20.0
set row_min_width 10.0
set north_logic_height 60.0
set corner_band_height 50.0
set correction_band_height 90.0
set lb_master RM_IHPSG13_1P_512x64_c2_bm_bist
set cb_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_roles {
  LB {u_lb([0-4])\M}
  CB {u_cb([0-3])\M|g_cb\W*([0-3])\M}
  BIN_ {u_bin_([iq])\M}
}
set clean_band_width 1.44
set margin_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# tracks
set track_x_pitch 0.48
set track_y_pitch 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_track_pitch 2.28
set top_track_offset 1.46

# pins
set pin_layer_vertical Metal4
set pin_layers_horizontal {Metal3 Metal5}
set pin_width 0.2
set side_pin_pitch_tracks 4
set north_pin_pitch_tracks 8
set out_pin_pitch_tracks 6
set corner_clearance 5.0
set notch_pin_inset 0.48

# power grid
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.16
set macro_strap_offset 5.04

# scan
set scan_pairs {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains {pix_clk {0 1 2 3 4 5} apb_clk {6 7}}
set scan_lockup_pattern {u_lockup%d\\?[/.]u_cell}
set scan_sync_first_stage {sync[^/]*[/.]stage1}
set scan_stripe_height 40.0
set scan_enable_fanout 8
set scan_enable_leaf_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4

# placement and timing
set signal_layers Metal2-TopMetal1
set place_density 0.76
set north_strip_density 40
set utilization_limit 0.80
set report_paths 20

# picture, one colour for each unit
set picture_units {
  {u_engine*lane* u_engine._*}
  {u_engine*row_engine*}
  {u_engine*sequencer*}
  {u_binning* u_lead_intake* u_lag_intake*}
  {u_correction* u_scale*}
  {u_fit*}
  {u_regs* u_apb*}
  {*u_lb*u_macro}
}
set picture_width 800

# global route
set layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set groute_rounds 100

# clock tree
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set cts_cluster_size 8
# a clock wire of up to 600 um between tree cells keeps the slew at the registers under 100 ps;
# at 200 um the repeaters put 30 cells on each branch and 3 ns of insertion at the slow corner
set cts_buffer_distance 600
set cts_max_skew 0.4
set memory_clock_lead 0.4
set memory_tap_reach 300
set hold_margin 0.1

# routing
set route_setup_limit 0.2
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_time_limit 2400
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules

# a variant of the flow (FLOW_VARIANT=lp) overrides what it needs
set flow_variant [env_or FLOW_VARIANT {}]
if {$flow_variant ne ""} {
  source flow/$flow_variant/settings.tcl
}
