# Synthesis

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the kit
# Scan flops and clock gates come from the flow and the RTL wrappers, never from
# mapping. The kit bars sighold (a bus keeper) and the double-strength dfrbp.
# Delay cells are left to hold repair and three-state cells are not wanted.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
read_liberty -dont_use $dont_use $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Keep every register of the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top $top -parameter ENGINES=$::env(ENGINES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Hold the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 10 > $out_dir/checks.txt
write_netlist $out_dir/$top.v
