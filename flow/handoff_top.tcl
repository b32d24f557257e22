# Block abstract and timing model in a small top

set design $::env(DESIGN_TOP)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set work_dir $::env(HANDOFF_WORK)
file mkdir $work_dir

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) has no macro $design"
}
if {[llength [get_lib_cells -quiet */$design]] != 1} {
  error "$::env(HANDOFF_LIB) has no cell $design"
}

# Collect the block's signal pins, buses by their bits
set widths {}
set directions {}
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$mterm getName]
  set bit -1
  regexp {^(.+)\[([0-9]+)\]$} $name whole name bit
  dict set directions $name [string tolower [$mterm getIoType]]
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
}

# Write a top with one port for each of them, wired straight to the block
set top ${design}_top
set top_file [file join $work_dir ${top}_${mode}_$corner.v]
set out [open $top_file w]
puts $out "module $top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $out "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
puts $out "  $design u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design $top
puts "handoff top: $top links the $design macro, $pins signal pins in [dict size $widths] ports ($corner)"

# Place the block 50 um inside the die, on a core that starts on the site grid
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -die_area [list 0 0 [expr {$width + 100}] [expr {$height + 100}]] \
  -core_area [list 9.6 11.34 [expr {$width + 90}] [expr {$height + 90}]] -site CoreSite
place_inst -name u_block -origin {50 50} -orientation R0 -status FIRM
set inst [[ord::get_db_block] findInst u_block]
puts "handoff top: u_block placed at [$inst getLocation] [$inst getOrient]"

# Time every port against each clock: in use the clocks apart from each
# other, on the tester all three from one 20 ns source in phase
if {$mode eq "func"} {
  create_clock -name clk -period 6.666 [get_ports clk]
  create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
  create_clock -name tck -period 50.0 [get_ports tck]
  set_clock_groups -asynchronous -group clk -group clk_reg -group tck
} else {
  foreach clock {clk clk_reg tck} {
    create_clock -name $clock -period 20.0 [get_ports $clock]
  }
}
foreach clock {clk clk_reg tck} {
  set_input_delay 0.0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# Each bit of the pins that this model must time starts or ends a path
set timed 0
set untimed {}
foreach port $::env(HANDOFF_TIMED_PINS) {
  set pins [get_pins -quiet u_block/$port]
  if {![llength $pins]} {
    set pins [get_pins -quiet u_block/$port\[*\]]
  }
  if {![llength $pins]} {
    error "u_block has no pin $port"
  }
  foreach pin $pins {
    foreach delay {max min} {
      if {[get_property $pin direction] eq "input"} {
        set paths [find_timing_paths -to $pin -path_delay $delay]
        if {![llength $paths]} {
          set paths [find_timing_paths -through $pin -path_delay $delay]
        }
      } else {
        set paths [find_timing_paths -through $pin -path_delay $delay]
      }
      if {[llength $paths]} {
        incr timed
      } else {
        lappend untimed "[get_full_name $pin] ($delay)"
      }
    }
  }
}
if {[llength $untimed]} {
  error "no path through [llength $untimed] pins at $corner in $mode: [lrange $untimed 0 7]"
}
if {[llength $::env(HANDOFF_TIMED_PINS)]} {
  puts "handoff top: $timed setup and hold paths through the pins $::env(HANDOFF_TIMED_PINS) ($mode, $corner)"
}

set result [open $::env(HANDOFF_RESULT) w]
foreach delay {max min} {
  set slack [sta::worst_slack -$delay]
  if {abs($slack) > 1e20} {
    error "no $delay path through u_block at $corner"
  }
  puts $result [format "%s %s %s %.3f" $mode $corner $delay $slack]
  puts [format "handoff top: %s worst slack %.3f ns at %s in %s" $delay $slack $corner $mode]
}
close $result
