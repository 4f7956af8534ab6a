set here [file dirname [info script]]
set pix_period 40.0
set apb_period 40.0

source [file join $here slc_clocks.sdc]

# shift: resets held released, every clock gate open, scan flops take their scan input
set_case_analysis 1 [get_ports scan_mode_w]
set_case_analysis 1 [get_ports scan_en_w]

# the blocks pass scan_en and scan_mode through buffered, and their timing views have no function to
# carry the held value across, so it is set again where u_f0 hands them to u_f1 and where u_f1 sends
# them on
set_case_analysis 1 [get_pins {u_f1/scan_mode_w u_f1/scan_en_w}]
set_case_analysis 1 [get_pins {u_f1/scan_mode_e u_f1/scan_en_e}]

source [file join $here slc_pair_io.sdc]
source [file join $here slc_pair_exceptions.sdc]
