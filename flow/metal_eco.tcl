# Metal-only ECO: the sample count on the free clock

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set eco_dir $build_dir
set build_dir $::env(ECO_BASE_DIR)
load_stage 6_2_eco
set build_dir $eco_dir
set block [ord::get_db_block]
set spef [file join $eco_dir eco_base.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} scale {1.12 0.88} {
  exec python3 scripts/scale_spef.py $spef $spef.$corner $scale >@ stdout
  read_spef -corner $corner $spef.$corner
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "eco: no clk arrival at $pin at $corner"
  }
  expr {($early + $late) / 2.0}
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Find the gate of the count and its two nets
set gate [$block findInst u_evt_build.u_sample_count_gate.u_cell]
if {$gate eq "NULL"} {
  error "eco: no sample count gate"
}
set gate_enable [$gate findITerm GATE]
set gate_clock [$gate findITerm CLK]
set enable_net [$gate_enable getNet]
set datapath_leaf [$gate_clock getNet]
set gate_place [pin_place $gate_enable]
set gate_slow [arrival [$gate getName]/CLK slow]
set gate_fast [arrival [$gate getName]/CLK fast]
puts [format "eco: gate [$gate getName] on %s, clock %s at %.4f ns slow, %.4f ns fast" \
  [$enable_net getName] [$datapath_leaf getName] $gate_slow $gate_fast]

# Collect the valid-sample nets: the register's output and every net behind
# its buffers, never behind an inverter
set source {}
foreach inst [$block getInsts] {
  if {[string match {u_adc_rx.smp_valid$*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend source $inst
  }
}
if {[llength $source] != 1} {
  error "eco: [llength $source] valid-sample registers, not one"
}
set sample_nets [list [[[lindex $source 0] findITerm Q] getNet]]
for {set index 0} {$index < [llength $sample_nets]} {incr index} {
  foreach iterm [[lindex $sample_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend sample_nets [$out getNet]
    }
  }
}
puts "eco: valid-sample nets [llength $sample_nets]: [lmap net $sample_nets {$net getName}]"

# Take the spare flip-flop nearest the gate, so that its output wire is
# short. Where the valid-sample net is farther from it than a spare's reach,
# a spare buffer beside that net drives the long wire to its D input.
set avoid {}
set avoid_file [file join $eco_dir eco_avoid.txt]
if {[file exists $avoid_file]} {
  set file [open $avoid_file]
  set avoid [read $file]
  close $file
  puts "eco: spares left out after an earlier attempt: $avoid"
}

proc nearest_spare {kind place} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_${kind}_* [$inst getName]] || [$inst getName] in $::avoid} continue
    set gap [distance [pin_place [lindex [$inst getITerms] 0]] $place]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq {}} {
    error "eco: no spare $kind"
  }
  return $best
}

lassign [nearest_spare sdfrbpq_1 $gate_place] gate_gap spare
set spare_input [$spare findITerm D]
set sample_pin {}
foreach net $sample_nets {
  if {[loads $net] >= 8} continue
  foreach iterm [$net getITerms] {
    set gap [distance [pin_place $iterm] [pin_place $spare_input]]
    if {$sample_pin eq {} || $gap < [lindex $sample_pin 0]} {
      set sample_pin [list $gap $net $iterm]
    }
  }
}
if {$sample_pin eq {}} {
  error "eco: no valid-sample net with room under the fanout limit"
}
lassign $sample_pin sample_gap sample_net
set tie_net [$spare_input getNet]
set spare_output [[$spare findITerm Q] getNet]
set changed [list $sample_net $tie_net $spare_output]
puts [format "eco: spare %s takes sample_seen, %.1f um from the gate and %.1f um from %s" \
  [$spare getName] [um $gate_gap] [um $sample_gap] [$sample_net getName]]
# Find the net of the core reset tree nearest the spare flip-flop, with room
# under the fanout limit: the tree is that of the old sample register's reset
# pin, followed up through its buffers to their source
proc buffer_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: no source within 64 buffers of [$net getName]"
}

set old_register [$block findInst {u_evt_build.sample_taken$_DFF_PP0_}]
if {$old_register eq "NULL"} {
  error "eco: no sample_taken register"
}
set reset_source [buffer_source [[$old_register findITerm RESET_B] getNet]]
set reset_pin {}
set sources [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $inst eq $spare} continue
  set net [$iterm getNet]
  if {![dict exists $sources [$net getName]]} {
    dict set sources [$net getName] [expr {[buffer_source $net] eq $reset_source && [loads $net] < 8}]
  }
  if {![dict get $sources [$net getName]]} continue
  set gap [distance [pin_place $iterm] [pin_place [$spare findITerm RESET_B]]]
  if {$reset_pin eq {} || $gap < [lindex $reset_pin 0]} {
    set reset_pin [list $gap $net]
  }
}
if {$reset_pin eq {}} {
  error "eco: no net of the core reset with room under the fanout limit"
}
lassign $reset_pin reset_gap reset_net
set reset_tie [[$spare findITerm RESET_B] getNet]
lappend changed $reset_net $reset_tie
puts [format "eco: the spare's reset joins %s (source %s), %.1f um away" [$reset_net getName] \
  [$reset_source getName] [um $reset_gap]]

# Buffers from spare groups carry a long wire, each segment within
# ECO_SEGMENT_UM, so that no net of the change drives more than that
set buffers {}
if {$sample_gap > [dbu $::env(ECO_SPARE_REACH)]} {
  lassign [nearest_spare buf_2 [pin_place [lindex $sample_pin 2]]] buffer_gap buffer
  lappend buffers $buffer
  set segment [dbu $::env(ECO_SEGMENT_UM)]
  while {[distance [pin_place [$buffer findITerm X]] [pin_place $spare_input]] > $segment} {
    set next {}
    foreach inst [$block getInsts] {
      if {![string match spare_*_buf_2_* [$inst getName]] || $inst in $buffers || [$inst getName] in $avoid} continue
      if {[distance [pin_place [$inst findITerm A]] [pin_place [$buffer findITerm X]]] > $segment} continue
      set left [distance [pin_place [$inst findITerm X]] [pin_place $spare_input]]
      if {$next eq {} || $left < [lindex $next 0]} {
        set next [list $left $inst]
      }
    }
    if {$next eq {} || [lindex $next 0] >= [distance [pin_place [$buffer findITerm X]] [pin_place $spare_input]]} {
      error "eco: no spare buffer within [um $segment] um on the way to [$spare getName]"
    }
    set buffer [lindex $next 1]
    lappend buffers $buffer
  }
  set index 0
  foreach buffer $buffers {
    lappend changed [[$buffer findITerm A] getNet] [odb::dbNet_create $block eco_sample_seen_$index]
    incr index
  }
  puts "eco: spare buffers carry it from [$sample_net getName]: [lmap buffer $buffers {$buffer getName}]"
}

# Take the net of the free clk tree whose nearest pin sees the clock nearest
# the gate's old arrival, among nets within the reach with room under the
# fanout limit. The gate stands above its own tree, so its clock comes from
# a level above the registers' leaves.
proc free_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    if {[string match *sram_clock* [$driver getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set reach [dbu $::env(ECO_CLOCK_REACH)]
# Every net of the free clk tree with room under the fanout limit is a
# candidate; the point of its wiring nearest the gate is found in the base's
# DEF, away from the ends of its segment and from its vias
set file [open [file join $eco_dir eco_clock_nets.txt] w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $datapath_leaf || [loads $net] >= 8 || ![free_clock $net]} continue
  puts $file [$net getName]
}
close $file
lassign [pin_place $gate_clock] gate_x gate_y
exec python3 scripts/eco_def.py taps --def $::env(ECO_BASE_DIR)/route/final.def \
  --nets [file join $eco_dir eco_clock_nets.txt] --at [um $gate_x] [um $gate_y] \
  --out [file join $eco_dir eco_clock_taps.txt] >@ stdout

# The arrival at a tap is that at the net's pin nearest it. Take the tap
# within the reach whose arrival follows the gate's old arrival by
# ECO_CLOCK_LEAD_NS, nearest. The trunk keeps its wiring and gains a branch to
# the gate, so that its other loads keep their clock; the gate keeps its own
# tree.
set chosen {}
set candidates {}
set file [open [file join $eco_dir eco_clock_taps.txt]]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 6} continue
  lassign $line name layer x y axis gap_um
  if {[dbu $gap_um] > $reach} continue
  set net [$block findNet $name]
  set sink {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set gap [distance [pin_place $iterm] [list $x $y]]
    if {$sink eq {} || $gap < [lindex $sink 0]} {
      set sink [list $gap $iterm]
    }
  }
  set sink [lindex $sink 1]
  set slow [arrival [[$sink getInst] getName]/[[$sink getMTerm] getName] slow]
  set fast [arrival [[$sink getInst] getName]/[[$sink getMTerm] getName] fast]
  set miss [expr {abs($slow - $::env(ECO_CLOCK_LEAD_NS) - $gate_slow)}]
  lappend candidates [list $miss $name $gap_um $slow $fast $layer $x $y $axis]
}
close $file
if {$candidates eq {}} {
  error "eco: no tap on the free clk tree within [um $reach] um of the gate"
}
set candidates [lsort -real -index 0 $candidates]
foreach candidate [lrange $candidates 0 9] {
  puts [format "eco: clock tap on %s, %.1f um from the gate, %.4f ns slow, %.4f ns fast" {*}[lrange $candidate 1 4]]
}
lassign [lindex $candidates 0] miss tap_name tap_gap tap_slow tap_fast tap_layer tap_x tap_y tap_axis
set clock_leaf [$block findNet $tap_name]
puts [format "eco: gate clock branches from %s on %s at (%.3f %.3f), %.1f um away; the old arrival %.4f ns slow, the tap's %.4f" \
  $tap_name $tap_layer [um $tap_x] [um $tap_y] $tap_gap $gate_slow $tap_slow]
set file [open [file join $eco_dir eco_branch.txt] w]
puts $file "eco_clock_branch $tap_name $tap_layer $tap_x $tap_y $tap_axis [$gate getName] CLK"
close $file

# Make the change
lappend changed $enable_net $datapath_leaf
foreach object [concat $changed [list $spare $gate $clock_leaf]] {
  $object setDoNotTouch 0
}
$spare_input disconnect
set driven $sample_net
set index 0
foreach buffer $buffers {
  set input [$buffer findITerm A]
  [$input getNet] setDoNotTouch 0
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $driven
  set driven [$block findNet eco_sample_seen_$index]
  [$buffer findITerm X] connect $driven
  $buffer setDoNotTouch 1
  incr index
}
$spare_input connect $driven
[$spare findITerm RESET_B] disconnect
[$spare findITerm RESET_B] connect $reset_net
$gate_enable disconnect
$gate_enable connect $spare_output
$gate_clock disconnect
$gate_clock connect $clock_leaf
$tie_net setDoNotTouch 1

# Take the wires off every net whose pins changed
set names {}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
set file [open [file join $eco_dir eco_nets.txt] w]
puts $file [join $names "\n"]
close $file
puts "eco: nets to route again: $names"

# Time the change on estimated wires
estimate_parasitics -placement
report_checks -to [get_pins [$gate getName]/GATE] -path_delay min_max -format full_clock -digits 3
report_checks -to [get_pins [$spare getName]/D] -path_delay min_max -format full_clock -digits 3
write_def [file join $eco_dir eco_patched.def]
