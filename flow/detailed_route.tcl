# Detailed route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_1_grt
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Route the guides again where the database kept none
set guides 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guides
    break
  }
}
if {!$guides} {
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4-Metal5 0.05
  global_route -congestion_report_file [file join $reports grt_congestion_final.rpt]
}

# Route in detail, signals on Metal2 to Metal5 with pin access on Metal1
detailed_route -output_drc [file join $reports route_drc.rpt] -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

save_stage 6_route
