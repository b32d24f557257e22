# Layout steps that use the layout tool's own commands

# Estimate wires from the extraction rules that the routed layout's
# extraction reads, in place of the platform's layer values
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair setup and hold on the extracted routed layout, route the changed
# nets again and undo rounds that lose. With recover set, the first round
# also downsizes cells on paths with more than 1% of the period over the
# setup margin.
proc repair_extracted_routes {setup_margin hold_margin fill_share rules time_limit recover} {
  set options {}
  if {$recover} {
    lappend options -recover
  }
  repair_routed_timing {*}$options -setup_margin $setup_margin -hold_margin $hold_margin \
    -fill_share $fill_share -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -droute_time_limit $time_limit]
}

# Repair setup on the global routes, changing only cells of failing paths.
# Without -few_cells the repair sizes every cell together before detailed
# routing, most of them on paths that met. Logic cones stay as synthesis
# built them (-skip_remap), so that equivalence stays provable.
proc repair_setup_on_global_routes {setup_margin max_utilization} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_remap -few_cells
}

# Open a trial of the layout tool, which close_trial keeps or takes back
# with its wiring
proc open_trial {} {
  begin_trial
}

proc close_trial {verdict} {
  if {$verdict eq "keep"} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Count opens, dead ends and rings of the wiring by the layout tool's own
# check
proc wiring_faults {} {
  check_wiring -verbose
}
