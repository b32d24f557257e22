# Timing repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Repair the scan and TAP modes too: in the TAP mode rst_n reaches every
# register's reset pin straight from its port (layout g2: -0.193 ns there)
add_test_modes
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Hold data slews to a tighter limit than the kit's 2.5 ns for this repair
# only. On the table read-back wires slews of 1.1 to 1.6 ns read 0.14 ns
# slower at sign-off than here, and the repair then left those paths alone.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

# Clock skew on the extracted layout. The tree builder balances on estimated
# wires, and once routed and extracted a few leaves of one gated branch can
# lie later than its bound allows (b4: 0.308 ns of clk skew at slow, eleven
# registers over, all under two buf_4 leaves of the datapath gate's tree).
# Measure the registers' clock arrival as the project's clock check does,
# give each leaf buffer that drives a register later than the earliest one
# plus SKEW_ECO_TARGET the next larger size, place it with every other cell
# held, and route its nets again.
proc register_arrivals {clock corner} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals $name [expr {($early + $late) / 2.0}]
    }
  }
  if {![dict size $arrivals]} {
    error "no register arrivals for $clock at $corner"
  }
  return $arrivals
}

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} scale {1.12 0.88} {
    exec python3 scripts/scale_spef.py $spef $spef.$corner $scale >@ stdout
    read_spef -corner $corner $spef.$corner
  }
}

proc skew_figures {arrivals} {
  set times [lsort -real [dict values $arrivals]]
  list [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]
}

proc speed_up_late_leaves {clock target spef} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  extract_corners $spef
  set arrivals [register_arrivals $clock slow]
  lassign [skew_figures $arrivals] low high skew
  puts [format "skew eco: %s at slow before, %d registers at %.3f to %.3f ns, skew %.3f ns, target %.3f" \
    $clock [dict size $arrivals] $low $high $skew $target]
  set leaves {}
  dict for {name arrival} $arrivals {
    if {$arrival <= $low + $target} continue
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "skew eco: no single driver on the clock net of $name"
    }
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $name
  }
  if {![dict size $leaves]} {
    puts "skew eco: no register over the target"
    return
  }
  global_route -start_incremental
  set resized {}
  dict for {leaf sinks} $leaves {
    set inst [$block findInst $leaf]
    set master [[$inst getMaster] getName]
    set at [lsearch -exact $sizes $master]
    if {$at < 0 || $at == [llength $sizes] - 1} {
      puts "skew eco: $leaf ($master) drives [llength $sinks] late registers and has no larger size"
      continue
    }
    set bigger [lindex $sizes [expr {$at + 1}]]
    $inst swapMaster [$db findMaster $bigger]
    lappend resized $inst
    puts "skew eco: $leaf $master -> $bigger for [llength $sinks] late registers"
  }
  if {![llength $resized]} {
    puts "skew eco: registers over the target, but no leaf buffer to resize; the clock check judges the skew"
    global_route -end_incremental
    return
  }

  # Place the resized leaves with every other cell held where it is
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route again each net on a resized leaf
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $::env(ROUTE_TIME_LIMIT) -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  puts "skew eco: [llength $resized] leaves resized, [llength $nets] nets routed again"

  extract_corners $spef
  lassign [skew_figures [register_arrivals $clock slow]] low high skew
  puts [format "skew eco: %s at slow after, %.3f to %.3f ns, skew %.3f ns" $clock $low $high $skew]
}

# Delay the early end of the tree. A leaf whose registers all come earlier
# than the latest minus the target gets a buffer ahead of it, which adds a
# stage and leaves its parent's load as it was; a smaller leaf would unload
# the parent and bring its other leaves earlier (layout g3: 234 leaves made
# smaller took the earliest register from 2.575 to 2.567 ns).
proc delay_early_leaves {clock target spef round} {
  set block [ord::get_db_block]
  extract_corners $spef
  set arrivals [register_arrivals $clock slow]
  lassign [skew_figures $arrivals] low high skew
  puts [format "skew eco: %s at slow before delaying, %.3f to %.3f ns, skew %.3f ns, target %.3f" \
    $clock $low $high $skew $target]
  if {$skew <= $target} {
    return $skew
  }
  set leaves {}
  dict for {name arrival} $arrivals {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "skew eco: no single driver on the clock net of $name"
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    set early [expr {$arrival < $high - $target}]
    dict set leaves $leaf [expr {[dict exists $leaves $leaf] ? [dict get $leaves $leaf] && $early : $early}]
    # A register behind a clock slew buffer also belongs to the leaf that
    # drives the buffer, which is otherwise delayed with it (layout r1: a
    # register at 3.27 ns went to 3.43 ns behind its delayed leaf)
    if {[string match clock_slew_* $leaf]} {
      set parent_net [get_nets -of_objects [get_pins $leaf/A]]
      set parent_driver [get_pins -of_objects $parent_net -filter "direction == output"]
      set parent [get_full_name [get_cells -of_objects $parent_driver]]
      dict set leaves $parent [expr {[dict exists $leaves $parent] ? [dict get $leaves $parent] && $early : $early}]
    }
  }
  global_route -start_incremental
  set added {}
  set nets {}
  dict for {leaf early} $leaves {
    if {!$early} continue
    set inst [$block findInst $leaf]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    lappend nets [[$input getNet] getName]
    set box [$inst getBBox]
    set count [llength $added]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $leaf/A] \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clock_delay_${round}_$count \
      -net_name clock_delay_net_${round}_$count
    lappend added clock_delay_${round}_$count
    lappend nets [[$input getNet] getName]
  }
  if {![llength $added]} {
    puts "skew eco: no leaf with early registers alone"
    global_route -end_incremental
    return $skew
  }

  # Place the new buffers with every other cell held where it is
  set held {}
  foreach inst [$block getInsts] {
    if {![string match clock_delay_${round}_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  connect_supplies
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "skew eco: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $::env(ROUTE_TIME_LIMIT) -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  puts "skew eco: [llength $added] early leaves delayed by a buffer each"

  extract_corners $spef
  lassign [skew_figures [register_arrivals $clock slow]] low high skew
  puts [format "skew eco: %s at slow after delaying, %.3f to %.3f ns, skew %.3f ns" $clock $low $high $skew]
  return $skew
}

# Clock slew at the registers. A register that placement left far from its
# leaf buffer gets a slow clock edge (layout g2c: 0.209 ns at slow on a
# 283 um leaf wire, 0.172 ns at the typical corner against sign-off's
# 0.150 ns). Give each register clock pin over CLOCK_SLEW_ECO_NS at slow a
# buffer of its own beside it, and route the two nets again.
proc mend_clock_slews {target spef} {
  set block [ord::get_db_block]
  extract_corners $spef
  set late {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} continue
    if {[get_property $pin slew_max] > $target} {
      lappend late $pin
    }
  }
  puts [format "clock slew eco: %d register clock pins over %.3f ns at slow" [llength $late] $target]
  if {![llength $late]} {
    return
  }
  global_route -start_incremental
  set touched {}
  set count 0
  foreach pin $late {
    set name [get_full_name $pin]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    set location [list [um [$box xMin]] [um [$box yMin]]]
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
      -buffer_name clock_slew_$count -net_name clock_slew_net_$count
    lappend touched $net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
    puts [format "clock slew eco: %s at %.3f ns gets clock_slew_%d" $name [get_property $pin slew_max] $count]
  }

  # Place the new buffers with every other cell held where it is
  set held {}
  foreach inst [$block getInsts] {
    if {![string match clock_slew_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock slew eco: no net $net_name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $::env(ROUTE_TIME_LIMIT) -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  extract_corners $spef
  set worst 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "clock slew eco: %d buffers added, worst register clock slew %.3f ns at slow" $count $worst]
}

# Mend the clock slews first, since a new buffer makes its register later,
# then bring the late leaves in
mend_clock_slews $::env(CLOCK_SLEW_ECO_NS) [file join $build_dir eco_skew.spef]
# Keep the larger late leaves only where the skew gains: a larger leaf loads
# its parent and can make the other branches later (layout g3: 0.313 ns
# before, 0.326 after), and then the early leaves are delayed instead
set spef [file join $build_dir eco_skew.spef]
extract_corners $spef
lassign [skew_figures [register_arrivals clk slow]] low high skew_before
open_trial
speed_up_late_leaves clk $::env(SKEW_ECO_TARGET) $spef
lassign [skew_figures [register_arrivals clk slow]] low high skew_after
if {$skew_after < $skew_before} {
  close_trial keep
} else {
  close_trial undo
  extract_corners $spef
  puts [format "skew eco: larger leaves taken back, skew %.3f ns with them against %.3f ns" $skew_after $skew_before]
}
# A second round takes the leaves that are still early: one buffer brought
# the earliest registers only 0.06 ns later on layout r3 (0.374 to 0.317 ns)
set skew [delay_early_leaves clk $::env(SKEW_ECO_TARGET) $spef 1]
if {$skew > $::env(SKEW_ECO_TARGET)} {
  delay_early_leaves clk $::env(SKEW_ECO_TARGET) $spef 2
}

# Repair setup and hold on extracted wires, after the clock ECOs so that the
# repair sees the final clock arrivals (layout g3: 117 leaves delayed after
# the repair left -0.091 ns at slow), route the changed nets again and
# undo rounds that lose. The fill share of 1.2% of the period puts 12% more
# capacitance on the wires near the target, as sign-off reads the slow
# corner: on its own extraction the repair saw 0.16 ns of slack on an engine
# path that the flow's gate read at 0.
repair_extracted_routes $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 0.012 $rules $::env(ROUTE_TIME_LIMIT) \
  $::env(ECO_RECOVER)

# Drive the scan enable's tree hard enough with its case analysis lifted.
# Every mode holds scan_en constant, so no repair saw the slews of its
# fanout buffers, which sign-off reads regardless (layout r3b: buf_1 leaves
# gave 2.83 ns at slow on a clock gate's SCE). Each buffer of the tree whose
# loads see more than SCAN_ENABLE_SLEW_NS takes sg13g2_buf_8 and is placed
# again with every other cell held.
proc mend_scan_enable_slews {limit spef} {
  set block [ord::get_db_block]
  extract_corners $spef
  unset_case_analysis [get_ports scan_en]
  # Collect the tree from the scan inputs of the flops and gates up to the port
  set port_net [get_full_name [get_nets -of_objects [get_ports scan_en]]]
  set tree {}
  set frontier {}
  foreach pin [get_pins -hierarchical */SCE] {
    lappend frontier [get_full_name [get_nets -of_objects $pin]]
  }
  while {[llength $frontier]} {
    set next {}
    foreach name [lsort -unique $frontier] {
      if {[dict exists $tree $name]} continue
      dict set tree $name 1
      if {$name eq $port_net} continue
      set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set cell [get_cells -of_objects $driver]
      if {[regexp {^sg13g2_(buf_|dlygate)} [get_property $cell ref_name]]} {
        lappend next [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/A]]]
      }
    }
    set frontier $next
  }
  set drivers {}
  foreach name [dict keys $tree] {
    set net [get_nets $name]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$worst > $limit && [llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf_[124]|dlygate)} $master]} {
        lappend drivers [get_full_name $cell]
        puts [format "scan enable eco: %s (%s) drives %s with %.3f ns at slow" [get_full_name $cell] \
          $master $name $worst]
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {![llength $drivers]} {
    puts "scan enable eco: no buffer of the tree over [format %.3f $limit] ns"
    return
  }
  global_route -start_incremental
  set touched {}
  foreach name $drivers {
    replace_cell [get_cells $name] sg13g2_buf_8
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }

  # Place the larger buffers with every other cell held where it is
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $drivers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  foreach net_name [lsort -unique $touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $::env(ROUTE_TIME_LIMIT) -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  puts "scan enable eco: [llength $drivers] buffers of the tree made sg13g2_buf_8"
}

# Give every input port that repair left meeting logic directly a buffer of
# its own, as placement does (layout r3b: trst_n drove the two tdo stages
# beside its pin and a repair buffer). Delay cells that hold repair
# made of port buffers count as buffers, and antenna diodes do not count.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added {}
  global_route -start_incremental
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set direct 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf_|dlygate|antenna)} $master]} {
        set direct 1
      }
    }
    if {!$direct} continue
    set box [$bterm getBBox]
    set count [llength $added]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name port_eco_$count -net_name port_eco_net_$count
    lappend added port_eco_$count
    puts "port eco: input [$bterm getName] gets port_eco_$count"
  }
  if {![llength $added]} {
    puts "port eco: every input port meets buffers alone"
    global_route -end_incremental
    return
  }
  # The tool makes the names unique, so the new buffers are found by prefix
  set held {}
  set new {}
  foreach inst [$block getInsts] {
    if {[string match port_eco_* [$inst getName]]} {
      lappend new $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $::env(ROUTE_TIME_LIMIT) -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}

mend_scan_enable_slews $::env(SCAN_ENABLE_SLEW_NS) $spef
buffer_bare_ports

# Fill the rows with plain fill cells; decap cells break the kit's M1.b rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
check_antennas

save_stage 6_2_eco

# Final DEF and netlist for sign-off and hand-off
file mkdir [file join $build_dir route]
write_def [file join $build_dir route final.def]
write_verilog -remove_cells {sg13g2_fill_*} [file join $build_dir route final.v]
