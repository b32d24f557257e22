# Static drop estimate on a placed layout

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(DROP_STAGE)
load_stage $stage
set block [ord::get_db_block]
estimate_parasitics -placement

# Feed each rail at its block pins, the taps that the grid stage placed
set report [open [file join $build_dir reports drop_estimate_$stage.txt] w]
set supply 1.08
set_power_activity -global -activity 0.1
foreach net_name {VDD VSS} {
  set sources [file join $build_dir reports $net_name.vsrc]
  set out [open $sources w]
  set taps 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set size [um [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]]
      puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$net_name eq "VDD" ? $supply : 0.0}]]
      incr taps
    }
  }
  close $out
  if {$taps != 6} {
    error "$net_name has $taps taps, 6 expected"
  }
  set voltages [file join $build_dir reports $net_name.voltage.csv]
  with_output_to_variable text [list analyze_power_grid -net $net_name -corner slow -vsrc $sources -voltage_file $voltages]
  puts $text
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $text whole drop]} {
    error "no worst-case drop for $net_name in the analysis report"
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts $report [format "%s %.4f" $net_name $percent]
  puts [format "%s: worst static drop %.2f mV, %.3f%% of %.2f V, at 10%% activity" $net_name [expr {1000.0 * $drop}] $percent $supply]
}
close $report
