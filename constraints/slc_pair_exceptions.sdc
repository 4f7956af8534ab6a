# the paths between pix_clk and apb_clk lie inside the instances and are bounded there

# reset inputs
# the resets assert asynchronously and release through each instance's reset synchronizers, so
# each raw input is bounded to one period of the clock that it releases, and its removal is not checked
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
