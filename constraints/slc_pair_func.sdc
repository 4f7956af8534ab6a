set here [file dirname [info script]]
set pix_period 8.0
set apb_period 20.0

source [file join $here slc_clocks.sdc]

# scan is off in functional mode: the chains and the reset bypass are timed in shift mode
set_case_analysis 0 [get_ports scan_mode_w]
set_case_analysis 0 [get_ports scan_en_w]

# the blocks pass scan_en and scan_mode through buffered, and their timing views have no function to
# carry the held value across, so it is set again where u_f0 hands them to u_f1 and where u_f1 sends
# them on
set_case_analysis 0 [get_pins {u_f1/scan_mode_w u_f1/scan_en_w}]
set_case_analysis 0 [get_pins {u_f1/scan_mode_e u_f1/scan_en_e}]

source [file join $here slc_pair_io.sdc]
source [file join $here slc_pair_exceptions.sdc]

# scan outputs in functional mode
# they carry each chain's last flop through its lockup latch, which opens on the falling edge, and
# nothing samples them outside shift mode, where the 30% budget and the hop between the blocks are
# timed; each block's own tree then lies between the clock pin and the latch, which this level sees
# only in the block's arc
set_false_path -setup -to [get_ports scan_out_e*]
