# TAP and scan pins

set tap_inputs [get_ports {tms tdi}]
set tap_clock [at_mean_arrival tck]
set tap_budget [expr {0.45 * [get_property [get_clocks tck] period]}]

set_input_delay {*}$tap_clock -max $tap_budget $tap_inputs
set_input_delay {*}$tap_clock -min 0.0 $tap_inputs

# tdo and tdo_en leave on the falling edge of tck and are taken on the next rising edge
set_output_delay {*}$tap_clock -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_clock -min 0.0 [get_ports {tdo tdo_en}]

set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_clock [at_mean_arrival clk]
set scan_budget [expr {0.45 * [get_property [get_clocks clk] period]}]

set_input_delay {*}$scan_clock -max $scan_budget $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max $scan_budget $scan_outputs
set_output_delay {*}$scan_clock -min 0.0 $scan_outputs
