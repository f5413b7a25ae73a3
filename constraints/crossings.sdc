# clock-domain crossings between clk and ring_clk: each is a two-flop synchronizer or
# data held stable under a synchronized request, so the bound is one core period
set_max_delay -ignore_clock_latency 13.0 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 13.0 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
