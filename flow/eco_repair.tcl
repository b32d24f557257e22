# Timing repair of the ECO with new cells, all layers

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_2_eco
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
add_test_modes
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Hold every cell of the metal-only result where it stands, and free the
# fill cells' sites for the new buffers
remove_fillers
set held 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr held
  }
}
puts "eco repair: $held cells held in place"

# Repair hold and setup on extracted wires with new cells, as the flow's
# routed repair does
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
repair_extracted_routes $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 0.012 $rules $::env(ROUTE_TIME_LIMIT) 0

# Release the held cells, fill the rows again and write the final views
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
check_antennas
save_stage 6_2_eco
write_def [file join $build_dir route final.def]
write_verilog -remove_cells {sg13g2_fill_*} [file join $build_dir route final.v]
