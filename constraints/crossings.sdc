# Every crossing is a request and acknowledge handshake with two-flop synchronizers and held data. The data is
# sampled two destination edges after the request, so each path is bounded to the shorter of the two periods,
# and hold is not checked between unrelated clocks.

# register bank and ahb slave
set bound [expr {min([get_property [get_clocks clk] period], [get_property [get_clocks hclk] period])}]
set_max_delay $bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# tap and memory bist
set bound [expr {min([get_property [get_clocks clk] period], [get_property [get_clocks tck] period])}]
set_max_delay $bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
