set here [file dirname [info script]]
set pix_period 40.0
set apb_period 40.0

source [file join $here slc_clocks.sdc]

# shift: resets held released, every clock gate open, scan flops take their scan input
set_case_analysis 1 [get_ports scan_mode_w]
set_case_analysis 1 [get_ports scan_en_w]

source [file join $here slc_pair_io.sdc]
source [file join $here slc_pair_exceptions.sdc]
