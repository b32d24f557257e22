# Functional mode

set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

source [file join $constraints_dir clocks_func.sdc]

# functional logic only
set_case_analysis 0 [get_ports test_mode]
# functional logic only
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir boundary.sdc]

set adc_input_max 2.7
set event_output_max 3.3
set register_port_max 16.0
source [file join $constraints_dir adc.sdc]
source [file join $constraints_dir event.sdc]
source [file join $constraints_dir register_port.sdc]
source [file join $constraints_dir test_pins.sdc]

source [file join $constraints_dir resets.sdc]
source [file join $constraints_dir crossings.sdc]
