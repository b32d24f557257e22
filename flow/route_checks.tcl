# Checks of the routed layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_2_eco
set block [ord::get_db_block]
set record [open [file join $build_dir reports route_checks.txt] w]

proc note {key value} {
  global record
  puts $record "$key $value"
  puts "$key $value"
}

# Time the extracted layout in every mode at both corners
# The rules are nominal; each corner reads them with its capacitance scaled
# as sign-off does, 1.12 at slow and 0.88 at fast
set test_modes {shift capture tap bist}
add_test_modes $test_modes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set spef [file join $build_dir route final.spef]
write_spef $spef
foreach corner {slow fast} scale {1.12 0.88} {
  exec python3 scripts/scale_spef.py $spef $spef.$corner $scale >@ stdout
  foreach scene [sta::scenes] {
    if {[string match *$corner [$scene name]]} {
      read_spef -corner [$scene name] $spef.$corner
    }
  }
}
foreach corner {slow fast} {
  note setup_wns_${corner}_ns [worst_slack max $corner]
  note hold_wns_${corner}_ns [worst_slack min $corner]
}
foreach mode $test_modes {
  foreach corner {slow fast} {
    note setup_wns_${mode}_${corner}_ns [worst_slack max ${mode}_${corner}]
    note hold_wns_${mode}_${corner}_ns [worst_slack min ${mode}_${corner}]
  }
}
foreach mode [concat func $test_modes] {
  note electrical_violations_$mode [electrical_violations $mode]
}

# Check the scan enable's tree with its case analysis lifted, as sign-off
# reads slews: every mode holds scan_en constant
unset_case_analysis [get_ports scan_en]
note electrical_violations_scan_enable [electrical_violations func]
set_case_analysis 0 [get_ports scan_en]

# Count input ports that meet logic with no buffer between; port buffers
# that hold repair made delay cells count, antenna diodes do not
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf_|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
      puts "bare input port [$bterm getName] meets [[$iterm getInst] getName]"
      incr bare
      break
    }
  }
}
note bare_input_ports $bare

# Keep the ten worst setup endpoints at slow and the three worst paths in full
set paths [file join $build_dir reports worst_setup_paths.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 >> $paths
with_output_to_variable text {report_tns -max -digits 3}
regexp {(-?[0-9.]+)\s*$} [string trim $text] whole tns
note setup_tns_ns $tns

# Keep the ten worst setup and hold endpoints over every mode and corner, each
# at its worst scene, for the comparison with sign-off (scripts/timing_gap.py)
set ends [open [file join $build_dir reports worst_endpoints.txt] w]
foreach path_delay {max min} {
  set worst [dict create]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $slack $scene]
      }
    }
  }
  set ranked [lsort -real -index 1 [lmap {pin value} $worst {list $pin {*}$value}]]
  foreach row [lrange $ranked 0 9] {
    lassign $row pin slack scene
    puts $ends [format "%s %.4f %s {%s}" $path_delay $slack $scene $pin]
  }
}
close $ends

# Name the standard-cell Liberty revision in the log: sign-off reads the flow
# platform's copy (0.1.3), whose input pins have no capacitance range, and so
# reads deep paths of small cells up to 0.3 ns better than this gate
foreach corner {slow fast} lib [list $::env(STDCELL_LIB) $::env(STDCELL_FAST_LIB)] {
  set file [open $lib]
  set head [read $file 4000]
  close $file
  if {![regexp {\$Revision:\s*([0-9.]+)} $head whole revision]} {
    error "no revision in $lib"
  }
  puts "liberty revision at $corner: $revision ($lib)"
}

# Count endpoints that no constraint reaches
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set count 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {^\s+\S+/\S+\s*$|^\s+\S+\s*$} $line]} {
    incr count
  }
}
puts $unconstrained
note unconstrained_endpoints $count

# Check macros: firm, on the manufacturing grid, R0 or MX, inside the core, apart
set core [$block getCoreArea]
set grid [dbu 0.005]
set boxes {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength $problems]} {
    puts "illegal macro [$inst getName]: [join $problems {, }]"
    incr illegal
  }
}
note illegal_macros $illegal

# Check that every supply pin is on its rail and both rails are whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "supply $net: $message"
    incr unconnected
  }
}
note unconnected_supplies $unconnected

# Count signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {$unrouted < 20} {
      puts "unrouted net [$net getName]"
    }
    incr unrouted
  }
}
note unrouted_nets $unrouted

close $record

# Record every sink's clock arrival on the extracted layout
write_clock_arrivals [file join $build_dir reports final_clock_arrivals.tsv]
