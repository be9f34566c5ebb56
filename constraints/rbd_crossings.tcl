# Clock-domain crossings

# Fabric to core
# Bound the write pointers, FIFO words and reset copies that enter the core domain.
# Each lands in a synchronizer or is qualified by one, so only the spread of its bits
# matters, which must stay under one period of either clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Drop hold on the same crossings, because the clocks have no fixed phase
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Core to fabric
# Bound the read pointers, request words and reset copies that enter the fabric domain,
# for the same reason as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Drop hold on the same crossings, because the clocks have no fixed phase
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
