# register port crossing
# Paths from reg_clk end on the request synchronizer or on address and data held stable until the synchronized toggle
# is seen, so they are bounded to one core_clk period (833 ps) and their hold check is cut.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the clocks have no phase relation, so hold across this crossing has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The completion toggle and the held read data cross back the same way, bounded to one core_clk period (833 ps).
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the clocks have no phase relation, so hold across this crossing has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
# Each reset is asserted asynchronously and released through a reset synchronizer in each domain, so its input is
# bounded like a crossing.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# release passes two synchronizer stages, so hold at the first stage has no meaning
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
