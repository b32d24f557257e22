# Register port

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_clock [at_mean_arrival clk_reg]

set_input_delay {*}$register_clock -max $register_port_max $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max $register_port_max $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs
