# Timing repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Hold data slews to a tighter limit than the kit's 2.5 ns for this repair
# only. On the table read-back wires slews of 1.1 to 1.6 ns read 0.14 ns
# slower at sign-off than here, and the repair then left those paths alone.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

# Repair setup and hold on extracted wires, route the changed nets again and
# undo rounds that lose. The fill share of 1.2% of the period puts 12% more
# capacitance on the wires near the target, as sign-off reads the slow
# corner: on its own extraction the repair saw 0.16 ns of slack on an engine
# path that the flow's gate read at 0.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -fill_share 0.012 -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -droute_time_limit $::env(ROUTE_TIME_LIMIT)]

# Fill the rows with plain fill cells; decap cells break the kit's M1.b rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
check_antennas

save_stage 6_2_eco

# Final DEF and netlist for sign-off and hand-off
file mkdir [file join $build_dir route]
write_def [file join $build_dir route final.def]
write_verilog -remove_cells {sg13g2_fill_*} [file join $build_dir route final.v]
