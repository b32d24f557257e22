# Final database with decap in place of fill

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DECAP_SWAPPED_DEF)
set build_dir $::env(BUILD_DIR)

# Check the cells and the wiring with the decap in place
check_placement -verbose
source $::env(PNR_HOOKS)
set faults [wiring_faults]
puts "decap final: $faults wiring faults"
if {$faults} {
  error "decap final: $faults wiring faults after the swap"
}

write_db [file join $build_dir 6_2_eco.odb]
write_def [file join $build_dir route final.def]
write_verilog -remove_cells {sg13g2_fill_*} [file join $build_dir route final.v]
