# Memory BIST mode

set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

source [file join $constraints_dir clocks_func.sdc]

# BIST runs at speed with the test logic off
set_case_analysis 0 [get_ports test_mode]
# no shift while BIST runs
set_case_analysis 0 [get_ports scan_en]

# Find the MBIST enable register
set bist_enable [get_pins {u_mbist.mbist_active*/Q}]
if {[llength $bist_enable] != 1} {
  error "expected one MBIST enable register, found [llength $bist_enable]"
}
# MBIST owns the tables and gates the datapath clocks off while this register is set
set_case_analysis 1 $bist_enable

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
