# Timing model of the block at one corner

set_thread_count $::env(THREADS)
set design $::env(DESIGN_TOP)
set corner $::env(HANDOFF_CORNER)

# Read this corner's views alone: with several corners loaded, the fast model
# takes the slow corner's delays and hides hold misses at the top
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db [file join $::env(BUILD_DIR) $::env(HANDOFF_STAGE).odb]

# Time the routed layout on its written parasitics in the model's mode
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(HANDOFF_MODEL_NAME) -cell_name $design $::env(HANDOFF_MODEL)
puts "handoff: wrote $::env(HANDOFF_MODEL)"
