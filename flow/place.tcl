# Placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Repair takes no clock gates, bus keepers or scan flops of its own choosing
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# Place globally, timing driven on ideal clocks
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Buffer long and heavy nets, then repair setup as far as ideal clocks allow
estimate_parasitics -placement
repair_design -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -setup -max_utilization $::env(REPAIR_MAX_UTILIZATION) -repair_tns $::env(REPAIR_TNS)

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_place

# Report timing at the slow corner
estimate_parasitics -placement
set reports [file join $build_dir reports]
file mkdir $reports
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > [file join $reports place_wns.txt]
report_tns -digits 3 > [file join $reports place_tns.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  -digits 3 > [file join $reports place_worst_ends.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > [file join $reports place_worst_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.txt]
report_design_area
report_design_area > [file join $reports place_area.txt]

# Estimate congestion by a global route that is not kept
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file [file join $reports place_congestion.rpt] -verbose
