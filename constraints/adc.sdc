# ADC interface

set adc_inputs [get_ports {adc_data[*] adc_valid}]
set adc_clock [at_mean_arrival clk]

set_input_delay {*}$adc_clock -max $adc_input_max $adc_inputs
set_input_delay {*}$adc_clock -min 0.0 $adc_inputs
