# Placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_2_chains

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Put a buffer on every port, so that no port meets logic directly. Inputs
# under case analysis are skipped by buffer_ports and get one each here;
# clock ports are left to the tree.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct && [llength [$net getITerms]]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net
    puts "input [$bterm getName]: buffer added"
  }
}

# Buffer long and heavy nets, then repair setup as far as ideal clocks allow
estimate_parasitics -placement
repair_design -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -setup -max_utilization $::env(REPAIR_MAX_UTILIZATION) -repair_tns $::env(REPAIR_TNS)

# One tie cell serves up to eight neighbouring loads; repair gave most reset
# pins a tie cell of their own (3,708 on layout route_13, 27,000 um2)
share_tie_cells $::env(TIE_MAX_LOADS) $::env(TIE_MAX_SPAN)

detailed_placement
optimize_mirroring
check_placement -verbose

# Check that scan_en reaches its flops through a buffer tree
set scan_enable [[ord::get_db_block] findNet scan_en]
set scan_enable_loads [llength [$scan_enable getITerms]]
puts "scan_en port net drives $scan_enable_loads pins"
if {$scan_enable_loads > 8} {
  error "scan_en drives $scan_enable_loads pins from its port, over the fanout limit of 8"
}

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
