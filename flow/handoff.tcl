# Hand-off views of the routed layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $::env(HANDOFF_STAGE)
set test_modes {shift capture tap bist}
add_test_modes $test_modes
set design $::env(DESIGN_TOP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir [file join $handoff_dir work]
file mkdir $work_dir
set stem [file join $handoff_dir $design]

# Write the abstract: pins as placed, every layer the block uses blocked over the die
write_abstract_lef -bloat_occupied_layers $stem.lef
puts "handoff: wrote $stem.lef"

# Find the physical-only cells, those with no signal pin (fill, decap)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
puts "handoff: physical-only cells [lsort $physical_only]"

# Write the netlist with every placed cell, and without the physical-only ones
write_verilog ${stem}_physical.v
write_verilog -remove_cells $physical_only $stem.v
puts "handoff: wrote $stem.v and ${stem}_physical.v"

# Extract at nominal capacitance for the typical corner, then scale it
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef ${stem}_typ.spef
foreach corner {slow fast} scale {1.12 0.88} {
  exec python3 scripts/scale_spef.py ${stem}_typ.spef ${stem}_$corner.spef $scale >@ stdout
}

# Write each mode's constraints as the database holds them
# Take the library off each driving cell: write_sdc names the slow library,
# which a session at the typical or fast corner never reads.
foreach mode [concat func $test_modes] {
  set sdc ${stem}_$mode.sdc
  write_sdc -mode $mode $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  puts "handoff: wrote $sdc"
}

# Record the flow's own slack on the written parasitics, for the read-back to match
foreach scene [sta::scenes] {
  set name [$scene name]
  set corner [lindex [split $name _] end]
  read_spef -corner $name ${stem}_$corner.spef
}
set record [open [file join $work_dir flow_slacks.txt] w]
puts $record "mode corner setup_wns_ns hold_wns_ns"
foreach mode [concat func $test_modes] {
  foreach corner {slow fast} {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    puts $record "$mode $corner [worst_slack max $scene] [worst_slack min $scene]"
  }
}
close $record
puts "handoff: flow slacks in [file join $work_dir flow_slacks.txt]"
