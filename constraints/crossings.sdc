# Clock domain crossings

set clk_period [get_property [get_clocks clk] period]
set clk_reg_period [get_property [get_clocks clk_reg] period]
set tck_period [get_property [get_clocks tck] period]

# Bridge request level into sync_2ff, and the payload it qualifies, held stable
# while the request is high. Bounded by one clk period, below the synchronizer's latency.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk_reg] -to [get_clocks clk]
# clk_reg and clk are asynchronous here, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Bridge acknowledge level and read data back into the clk_reg side, bounded by one clk_reg period.
set_max_delay -ignore_clock_latency $clk_reg_period -from [get_clocks clk] -to [get_clocks clk_reg]
# clk and clk_reg are asynchronous here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# MBIST run level and result hold from the TAP, bounded by one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# tck and clk are asynchronous here.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Other clk signals into tck, such as the scan inputs that the functional
# modes time against clk, bounded by one tck period.
set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk] -to [get_clocks tck]
# MBIST result into the TAP's capture, bounded by one clk period. The core
# holds the result from three clk cycles after the TAP enters Capture-DR, and
# the TAP captures it one tck period after entering.
set_max_delay -ignore_clock_latency $clk_period -from [get_cells {u_mbist.result_*}] -to [get_clocks tck]
# clk and tck are asynchronous here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
