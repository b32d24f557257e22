# Paths through the ECO's cells on the extracted final layout: every spare
# that the change put to use, and the count's clock gate, at both corners,
# with the worst setup and hold path through each

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_2_eco
set block [ord::get_db_block]
set spef [file join $build_dir route final.spef]
foreach corner {slow fast} {
  if {![file exists $spef.$corner]} {
    error "eco paths: no $spef.$corner; make flow-gate writes it"
  }
  read_spef -corner $corner $spef.$corner
}

# A spare is in use when one of its tied inputs no longer sits on a tie net;
# the flip-flops' clock and scan pins are wired in the base
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    if {$flop && [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    if {![regexp {^spare_\d+_(low_\d+|high)$} [$net getName]]} {
      lappend used [$inst getName]
      break
    }
  }
}
set gate u_evt_build.u_sample_count_gate.u_cell
if {[$block findInst $gate] eq "NULL"} {
  error "eco paths: no $gate"
}
if {![llength $used]} {
  error "eco paths: no spare is in use"
}
set report [file join $build_dir reports eco_paths.rpt]
set file [open $report w]
puts $file "ECO cells: [join $used {, }] and $gate"
close $file
foreach name $used {
  set inst [$block findInst $name]
  set out {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend out $name/[[$iterm getMTerm] getName]
    }
  }
  foreach scene {slow fast} delay {max min} {
    foreach pin $out {
      with_output_to_variable text [list report_checks -scene $scene -path_delay $delay \
        -through [get_pins $pin] -format full_clock -digits 3]
      set file [open $report a]
      puts $file "==== $pin, $delay at $scene\n$text"
      close $file
    }
  }
}
# The clock gate's enable, and the count's registers behind the gate
set file [open $report a]
foreach scene {slow fast} delay {max min} {
  with_output_to_variable text [list report_checks -scene $scene -path_delay $delay \
    -to [get_pins $gate/GATE] -format full_clock -digits 3]
  puts $file "==== $gate/GATE, $delay at $scene\n$text"
  with_output_to_variable text [list report_checks -scene $scene -path_delay $delay \
    -to [get_pins {u_evt_build.sample_count*/D u_evt_build.sample_count*/SCD}] -format full_clock -digits 3]
  puts $file "==== the count's registers, $delay at $scene\n$text"
}
close $file
puts "eco paths: [llength $used] spares in use and the gate, in $report"
