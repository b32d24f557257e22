# Final database of the metal-only ECO

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set build_dir $::env(BUILD_DIR)

# Check the cells and the wiring of the spliced layout
check_placement -verbose
source $::env(PNR_HOOKS)
set faults [wiring_faults]
puts "eco final: $faults wiring faults"
if {$faults} {
  error "eco final: $faults wiring faults in the spliced layout"
}

set antennas [check_antennas]
puts "eco final: $antennas nets over an antenna rule"
if {$antennas} {
  error "eco final: $antennas nets over an antenna rule, which a metal-only change cannot mend with diodes"
}

write_db [file join $build_dir 6_2_eco.odb]
file mkdir [file join $build_dir route]
write_def [file join $build_dir route final.def]
write_verilog -remove_cells {sg13g2_fill_*} [file join $build_dir route final.v]
