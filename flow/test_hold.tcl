# Hold repair in a scan mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
load_stage $::env(HOLD_FROM) [file join constraints $mode.sdc]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

puts "hold in $mode before repair:"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
puts "hold in $mode after repair:"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

save_stage $::env(HOLD_TO)
