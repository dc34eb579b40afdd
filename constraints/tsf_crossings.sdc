# Interlaken-TSF asynchronous inputs and clock crossings

# Bound core_active to one core period and leave out its hold check, because each core drives it from
# its own reset and the block reads it only through two-flop synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_active*]
set_false_path -hold -from [get_ports core_active*]

# Bound rst_core_n to one core period and leave out its hold check, because it is asserted
# asynchronously. It reaches the reset synchronizer and its test_mode bypass. In releases 1.0 to 1.3 it
# also reaches the AND gates on the ready and valid outputs.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Bound rst_ring_n to one ring period and leave out its hold check, because it is asserted
# asynchronously. It reaches the ring reset synchronizer and its test_mode bypass. In releases 1.0 to
# 1.3 it also reaches the AND gate on ring_out_valid, whose output budget of 4 ns leaves no room inside
# a core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# Bound every path between the ring and core domains to one core period and leave out their hold
# checks. The four-phase handshake is the only such path. Its request and acknowledge pass two-flop
# synchronizers, and its address, write data and read data stay stable until the far side has seen
# the synchronized level, at least two cycles later.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
