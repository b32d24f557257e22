# Routing of the ECO's changed nets

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the scratch copy, in which every other net is special wiring
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr open_nets
  }
}
puts "eco route: $open_nets nets to route"

# Route the changed nets alone, on the layers of the flow
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
write_def $::env(ECO_ROUTED_DEF)
