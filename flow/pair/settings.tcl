# paths
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design slc_pair
set block_master slc
set build_dir [env_or BUILD_DIR build/slc_pair]
set netlist [env_or NETLIST build/synth/slc_pair.v]
set sdc_file [env_or SDC constraints/slc_pair_func.sdc]
set block_dir [env_or BLOCK_DIR build/slc]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries, the block by its own views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set block_lef $block_dir/slc.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $block_dir/slc_slow.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $block_dir/slc_fast.lib]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set site CoreSite

# floorplan: bands around the abutted pair for the top's own cells
set west_instance u_f0
set east_instance u_f1
set side_band 40.32
set north_band 60.48
set south_band 30.24
set halo_x 2.88
set halo_y 3.78
set track_x_pitch 0.48
set track_y_pitch 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_track_pitch 2.28
set top_track_offset 1.46

# pins
set pin_width 0.2
set pin_depth 2.0
set port_pin_layer_vertical Metal4
set out_pin_pitch_tracks 6

# power grid: the top's own straps on TopMetal1 between the blocks, TopMetal2 over everything
set rail_width 0.44
set band_strap_width 2.2
set band_strap_pitch 20.16
set band_strap_offset 5.04
set top_strap_layer TopMetal2
set top_strap_width 5.0
set top_strap_pitch 60.48
set top_strap_offset 20.0
set strap_overhang 0.5
set rail_stack {via1_2_2200_440_1_5_410_410 via2_3_2200_440_1_5_410_410 via3_4_2200_440_1_5_410_410 via4_5_2200_440_1_5_410_410 via5_6_2200_440_1_2_840_840}

# placement
set signal_layers Metal2-Metal5
set place_density 0.5
# input port buffers start as strong as the driver that the blocks' port budgets assume, because the
# pair's budget at a port is the block's at its pin, and a pin can carry a long wire inside the block
# (0.194 pF behind scan_in_w[3]). From the smallest buffer the repair left that path 0.98 ns behind its
# port, since it sizes up only paths under its own margin
set input_buffer_cell sg13g2_buf_4
set antenna_cell sg13g2_antennanp
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}

# clock distribution: a root buffer at each clock port and a leaf buffer at each block's clock pin
set clock_root_cell sg13g2_buf_16
set clock_leaf_cell sg13g2_buf_8
set clock_layers Metal4-Metal5
# hold repair mends only ends that miss: with any margin at or over zero, the repair also pads ends
# that meet hold narrowly against coupling, which sign-off does not time
set hold_margin -0.001

# routing
set route_time_limit 1800
set link_length 1.0
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# the blocks' abstract leaves one track open at each notch pin, and any reserve on a pin's layer
# rounds the gcell edges there below the pins that cross them, so only Metal2, which reaches the
# cells' pins, keeps one
set layer_adjustments {Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set report_paths 20
