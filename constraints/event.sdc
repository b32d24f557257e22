# Event interface

set event_outputs [get_ports {evt_data[*] evt_valid}]
set event_clock [at_mean_arrival clk]

set_output_delay {*}$event_clock -max $event_output_max $event_outputs
set_output_delay {*}$event_clock -min 0.0 $event_outputs
