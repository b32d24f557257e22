# Hand-off netlist, parasitics and constraints at one corner

set design $::env(DESIGN_TOP)
set corner $::env(HANDOFF_CORNER)
set libs $::env(HANDOFF_LIBS)
set report_dir $::env(HANDOFF_REPORTS)
file mkdir $report_dir

foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
puts "handoff timing: [llength [get_cells *]] instances in $::env(HANDOFF_NETLIST)"
read_spef -name $corner $::env(HANDOFF_SPEF)

# Check that the parasitics cover every net
set annotation [file join $report_dir annotation_$corner.rpt]
report_parasitic_annotation -name $corner -report_unannotated > $annotation
set file [open $annotation]
set text [read $file]
close $file
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $text]
if {[llength $counts] != 4} {
  error "no annotation counts in $annotation"
}
# A driver whose net has no load, such as the output of an unused spare
# cell, has no parasitics to carry: extraction writes no net of one pin.
# Every other unannotated driver fails the check.
set listed 0
set unloaded 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unread driver $name in $annotation"
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    error "$name drives $loads loads and has no parasitics at $corner, listed in $annotation"
  }
  incr unloaded
}
set total 0
foreach {line count} $counts {
  incr total $count
}
if {$total != $listed} {
  error "$annotation counts $total unannotated drivers and lists $listed"
}
puts "handoff timing: every driver with a load annotated from $::env(HANDOFF_SPEF); $unloaded drivers without a load have none"

# Make each mode a scene of this corner
# Read every mode's constraints before the first scene: sta 3.1.0 gave each
# scene defined between two read_sdc -mode calls the next file's constraints.
set modes {}
foreach sdc $::env(HANDOFF_SDCS) {
  regsub {^.*_} [file rootname [file tail $sdc]] {} mode
  read_sdc -mode $mode $sdc
  lappend modes $mode
}
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  format %.3f $value
}

# Report each mode: summary, worst endpoints, worst paths in full
set summary [open [file join $report_dir summary_$corner.txt] w]
puts $summary "mode corner setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns"
foreach mode $modes {
  set scene ${mode}_$corner
  set figures {}
  foreach delay {max min} {
    lappend figures [slack_text [sta::worst_slack -scene $scene -$delay]]
    lappend figures [format %.3f [sta::total_negative_slack -scene $scene -$delay]]
  }
  puts $summary "$mode $corner [join $figures]"
  puts "handoff timing: $mode $corner setup [lindex $figures 0] ns, hold [lindex $figures 2] ns"

  set report [file join $report_dir ${mode}_$corner.rpt]
  set out [open $report w]
  puts $out "Mode $mode, corner $corner: setup WNS [lindex $figures 0] ns, TNS [lindex $figures 1] ns;\
    hold WNS [lindex $figures 2] ns, TNS [lindex $figures 3] ns\n"
  close $out
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -format end -group_path_count 10 >> $report
    report_checks -scenes $scene -path_delay $delay -group_path_count 3 \
      -fields {slew capacitance fanout} -digits 3 >> $report
  }
}
close $summary
puts "handoff timing: reports in $report_dir"
