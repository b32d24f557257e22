# Kit views and run settings

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Slow corner for setup, fast corner for hold, macros' views in both
define_corners slow fast
read_liberty -corner slow $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(STDCELL_FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Repairs take no clock gates, bus keepers, three-state cells or antenna
# diodes of their own choosing, nor the double-strength flop the kit bars
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

set build_dir $::env(BUILD_DIR)
source $::env(PNR_HOOKS)
set flow_dir [file dirname [info script]]

proc um {dbu_value} {
  expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {um_value} {
  expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Connect cells and macros to the two rails; the macros' array supply is on VDD
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

# Give each corner the wire capacitance that sign-off extracts there: the
# platform's nominal values times 1.12 at the slow corner and 0.88 at the
# fast one. Without it, long wires that met on nominal values missed by up
# to 0.35 ns at sign-off.
proc scale_corner_rc {} {
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $rc_file] "\n"]
  close $rc_file
  foreach scene [sta::scenes] {
    set corner [$scene name]
    if {[string match *slow $corner]} {
      set scale 1.12
    } elseif {[string match *fast $corner]} {
      set scale 0.88
    } else {
      continue
    }
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
      set words [regexp -inline -all {\S+} $line]
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
      }
      {*}$words -corner $corner
    }
  }
}

# Cut layers' resistance per cut, from the technology LEF. The platform's
# wire values set every via to a tenth of it (2 ohm against 20 on Via1 to
# Via4), and extraction then read clock nets at a third of the resistance
# that sign-off extracts: the flow's gate read hold 0.07 ns better than
# sign-off on a scan path between two clock leaves.
proc read_cut_resistance {lef} {
  set resistance [dict create]
  set layer {}
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line whole name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line whole ohms]} {
      dict set resistance $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line whole name] && $name eq $layer} {
      set layer {}
    }
  }
  close $file
  if {![dict exists $resistance Via1] || ![dict exists $resistance TopVia2]} {
    error "no cut resistance for Via1 or TopVia2 in $lef"
  }
  return $resistance
}
set ::cut_resistance [read_cut_resistance $::env(TECH_LEF)]

proc restore_cut_resistance {} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Read a stage's database and its timing views. Wire estimates follow the
# extraction rules: on the platform's layer values alone the tree was
# balanced to 0.07 ns at slow and came out 0.34 ns wide once extracted,
# because those values overstate the long western trunks. Behind the clock tree the
# SDC is read with the tree marked built, so that port budgets count from the
# mean clock arrival, and the clocks are propagated. The constraints form the
# mode named after their file, whose scenes are the corners slow and fast.
proc load_stage {name {sdc ""}} {
  global build_dir
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_db [file join $build_dir $name.odb]
  set_mode [file rootname [file tail $sdc]]
  source $::env(PLATFORM_DIR)/setRC.tcl
  scale_corner_rc
  estimate_from_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  restore_cut_resistance
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Add the scan and TAP modes beside the functional one, each with a slow and
# a fast scene, so that repairs and reports also see nets that the functional
# case analysis holds constant, such as the scan outputs. Commands then go
# back to the functional mode.
proc add_test_modes {{modes {shift capture tap}}} {
  set slow_libs [concat [list $::env(STDCELL_LIB)] $::env(MACRO_LIBS)]
  set fast_libs [concat [list $::env(STDCELL_FAST_LIB)] $::env(MACRO_FAST_LIBS)]
  foreach mode $modes {
    read_sdc -mode $mode [file join constraints $mode.sdc]
    set_mode $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
  set_mode func
  source $::env(PLATFORM_DIR)/setRC.tcl
  scale_corner_rc
  restore_cut_resistance
}

# Count the pins over their slew, capacitance or fanout limit in one mode
proc electrical_violations {mode} {
  set_mode $mode
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
  set_mode func
  set count 0
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  if {$count} {
    puts $text
  }
  return $count
}

# Write the clock arrival, early and late, of every register and SRAM clock
# pin at each corner of the functional mode
proc write_clock_arrivals {path} {
  set out [open $path w]
  puts $out "clock\tcorner\tkind\tpin\tearly_ns\tlate_ns"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      lappend pins $pin register
    }
    foreach pin [get_pins -quiet -hierarchical */A_CLK] {
      if {[get_property [$pin instance] is_macro]} {
        lappend pins $pin sram
      }
    }
    foreach {pin kind} $pins {
      foreach scene {slow fast} {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
          puts $out [join [list $name $scene $kind [get_full_name $pin] $early $late] "\t"]
        }
      }
    }
  }
  close $out
}

# Worst slack over the path groups at one corner, setup (max) or hold (min)
proc worst_slack {path_delay corner} {
  with_output_to_variable text [list report_checks -path_delay $path_delay -scenes $corner -format slack_only -digits 4]
  set worst {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line whole slack]} {
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq {}} {
    error "no slack at corner $corner: $text"
  }
  return $worst
}

# Mean clock arrival, midway between early and late, over the rising-edge
# registers of a clock at one corner, taking every step-th register
proc mean_latency {clock corner {step 1}} {
  set head "($clock ^) r "
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[incr index] % $step} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "no register arrivals for $clock at $corner"
  }
  expr {$sum / $count}
}

proc save_stage {name} {
  global build_dir
  write_db [file join $build_dir $name.odb]
  write_def [file join $build_dir $name.def]
}

# Share tie cells between neighbouring loads, within the kit's fanout limit.
# The loads of all tie cells of one kind are split in halves across their
# longer extent, at a multiple of max_loads, until a group holds at most max_loads pins within max_span um
# (half perimeter); each group gets one tie cell at its centre, and its net
# is kept from repair, which would else give each reset pin a tie cell of its
# own. The legalizer then places the new cells.
proc tie_groups {loads max_loads max_span} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $max_loads && $width + $height <= [dbu $max_span])} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  # Cut at a multiple of max_loads, so that the groups come out full
  set count [llength $sorted]
  if {$count > $max_loads} {
    set half [expr {$max_loads * int(ceil($count / (2.0 * $max_loads)))}]
  } else {
    set half [expr {$count / 2}]
  }
  concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [tie_groups [lrange $sorted $half end] $max_loads $max_span]
}

proc share_tie_cells {max_loads max_span} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  set loads [dict create]
  set old {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} continue
    incr before
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      error "tie cell [$inst getName] drives no signal net"
    }
    set net [$output getNet]
    # A tie that drives a port or a spare cell keeps its net
    if {[llength [$net getBTerms]] || [$net isDoNotTouch]} {
      incr after
      continue
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict lappend loads [$master getName] [list $iterm $x $y]
    }
    lappend old $inst $net
  }
  foreach {inst net} $old {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set count 0
  dict for {name pins} $loads {
    set master [[ord::get_db] findMaster $name]
    set pin [[lindex [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set mterm
    }] 0] getName]
    foreach group [tie_groups $pins $max_loads $max_span] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      set tie [odb::dbInst_create $block $master "tie_shared_$count"]
      set tie_net [odb::dbNet_create $block "tie_shared_net_$count"]
      [$tie findITerm $pin] connect $tie_net
      foreach load $group {
        [lindex $load 0] connect $tie_net
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set_dont_touch [get_nets [$tie_net getName]]
      incr count
      incr after
    }
  }
  connect_supplies
  puts "tie cells shared: $before before, $after after, at most $max_loads loads within $max_span um each"
}
