set here [file dirname [info script]]
set pix_period 8.0
set apb_period 20.0

source [file join $here slc_clocks.sdc]

# scan is off in functional mode: the chains and the reset bypass are timed in shift mode
set_case_analysis 0 [get_ports scan_mode_w]
set_case_analysis 0 [get_ports scan_en_w]

source [file join $here slc_pair_io.sdc]
source [file join $here slc_pair_exceptions.sdc]
