# Kit views and run settings

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]

proc um {dbu_value} {
  expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {um_value} {
  expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Read a stage's database and its timing views
proc load_stage {name} {
  global build_dir
  read_db [file join $build_dir $name.odb]
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db [file join $build_dir $name.odb]
  write_def [file join $build_dir $name.def]
}
