# Tester clocks

# The tester drives all three clock ports from one 50 MHz source, in phase.
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
create_clock -name tck -period 20.0 [get_ports tck]

source [file join $constraints_dir margins.sdc]
