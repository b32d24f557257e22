# Asynchronous resets

# A reset is asserted at any time, so it gets no input delay. Its path to the
# reset synchronizers (in test modes, straight to every register) is bounded by
# the period of the clock that it resets.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports rst_n]
# rst_n has no clock, so hold against it has no meaning
set_false_path -hold -from [get_ports rst_n]

# rst_reg_n bounded by the period of clk_reg, the clock that it resets
set_max_delay -ignore_clock_latency [get_property [get_clocks clk_reg] period] -from [get_ports rst_reg_n]
# rst_reg_n has no clock, so hold against it has no meaning
set_false_path -hold -from [get_ports rst_reg_n]

# trst_n bounded by the period of tck, the clock that it resets
set_max_delay -ignore_clock_latency [get_property [get_clocks tck] period] -from [get_ports trst_n]
# trst_n has no clock, so hold against it has no meaning
set_false_path -hold -from [get_ports trst_n]
