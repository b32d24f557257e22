# Scan capture mode

set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

source [file join $constraints_dir clocks_scan.sdc]

# functional capture, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan enable low, so the functional paths capture
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir boundary.sdc]

# every pin gets 45% of the tester period
set adc_input_max [expr {0.45 * [get_property [get_clocks clk] period]}]
set event_output_max $adc_input_max
set register_port_max [expr {0.45 * [get_property [get_clocks clk_reg] period]}]
source [file join $constraints_dir adc.sdc]
source [file join $constraints_dir event.sdc]
source [file join $constraints_dir register_port.sdc]
source [file join $constraints_dir test_pins.sdc]

source [file join $constraints_dir resets.sdc]
