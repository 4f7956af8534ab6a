create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk apb_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
