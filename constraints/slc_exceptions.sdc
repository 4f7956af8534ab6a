# pixel and apb clocks
# the clocks are asynchronous, and every path between them ends in a two-flop synchronizer or in
# held data that a synchronized handshake qualifies, so only the wire is bounded, to one pixel period
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks pix_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks apb_clk]

# reset inputs
# the resets assert asynchronously and release through reset synchronizers, so each raw input is
# bounded to one period of the clock that it releases, and its removal is not checked
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
