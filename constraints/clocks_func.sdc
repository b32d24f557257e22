# Functional clocks

create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]

source [file join $constraints_dir margins.sdc]
