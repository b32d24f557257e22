# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_1_global

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {A CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set input [$inst findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} {
      error "clock net [$net getName] comes from [[$inst getMaster] getName], not a buffer, inverter or gate"
    }
    set net [$input getNet]
  }
  error "clock net [$net getName] has no port within 64 stages"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops and their clock ports
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set domain([$inst getName]) [clock_port [[$inst findITerm CLK] getNet]]
  lappend flops $inst
}
set total [llength $flops]
puts "scan flops: $total"

# Keep each synchronizer's first stage directly ahead of its second stage,
# found through any buffer that placement put between them, so that the first
# stage feeds only the next flop and never ends a chain
set units {}
set paired {}
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} continue
  set next {}
  set nets [list [output_net $inst Q]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [$load findITerm SCD] ne "NULL"} {
        lappend next $load
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        foreach out {X Y} {
          if {[$load findITerm $out] ne "NULL" && [[$load findITerm $out] getNet] ne "NULL"} {
            lappend nets [[$load findITerm $out] getNet]
          }
        }
      }
    }
  }
  if {[llength $next] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  lappend units [list $inst [lindex $next 0]]
  lappend paired [$inst getName] [[lindex $next 0] getName]
}
puts "synchronizer pairs kept together: [llength $units]"
foreach inst $flops {
  if {[$inst getName] ni $paired} {
    lappend units [list $inst]
  }
}

# Sort units by clock: tck on chain 0, clk_reg on chain 1, clk over all chains
array set special {tck {} clk_reg {}}
set main_units {}
foreach unit $units {
  set first [lindex $unit 0]
  set clock $domain([$first getName])
  lassign [centre $first] x y
  switch $clock {
    tck - clk_reg { lappend special($clock) [list $x $y $unit] }
    clk { lappend main_units [list $x $y $unit] }
    default { error "[$first getName] is clocked from $clock, which no chain takes" }
  }
}

# Share the flops out evenly: the first chains take one more where the count
# does not divide
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
proc unit_size {entries} {
  set size 0
  foreach entry $entries {
    incr size [llength [lindex $entry 2]]
  }
  return $size
}
set need(0) [expr {$target(0) - [unit_size $special(tck)]}]
set need(1) [expr {$target(1) - [unit_size $special(clk_reg)]}]
for {set chain 2} {$chain < $chain_count} {incr chain} {
  set need($chain) $target($chain)
}

# Cut the clk flops into strips from west to east, one strip per chain
set main_units [lsort -integer -index 0 $main_units]
set chain 0
set cumulative $need(0)
set taken 0
foreach chain_index [array names need] {
  set strip($chain_index) {}
}
foreach entry $main_units {
  while {$taken >= $cumulative && $chain < $chain_count - 1} {
    incr chain
    incr cumulative $need($chain)
  }
  lappend strip($chain) $entry
  incr taken [llength [lindex $entry 2]]
}

# Order a strip down its west half and back up its east half, so that both
# ends of the chain face the scan ports on the north edge
proc strip_order {entries} {
  set by_x [lsort -integer -index 0 $entries]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 1 [lrange $by_x $half end]]
  concat $west $east
}

# Order a small group by nearest neighbour from a start point
proc nearest_order {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance {}
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    lappend order $entry
    set entries [lreplace $entries $best $best]
    lassign $entry x y
  }
  return $order
}

proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch each chain from scan_in to scan_out, with a lockup latch wherever
# the clock changes. The latch is transparent while the launching clock is
# low, so the bit leaves half a cycle later and the next clock cannot race it.
set lockups 0
set tie_nets {}
set test_mode_net [[$block findBTerm test_mode] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entries [strip_order $strip($chain)]
  lassign [port_centre "scan_in\[$chain\]"] port_x port_y
  if {$chain == 0} {
    set entries [concat [nearest_order $special(tck) $port_x $port_y] $entries]
  } elseif {$chain == 1} {
    set entries [concat [nearest_order $special(clk_reg) $port_x $port_y] $entries]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous NULL
  set length 0
  set wire 0
  set last_x $port_x
  set last_y $port_y
  set clocks {}
  foreach entry $entries {
    foreach inst [lindex $entry 2] {
      set clock $domain([$inst getName])
      if {$previous ne "NULL" && $domain([$previous getName]) ne $clock} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$lockups"]
        lassign [centre $previous] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$lockups"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_q_${chain}_$lockups"]
        [$latch findITerm Q] connect $net
        puts "chain $chain: lockup latch [$latch getName] from $domain([$previous getName]) to $clock"
        incr lockups
      }
      if {[lindex $clocks end] ne $clock} {
        lappend clocks $clock
      }
      [$inst findITerm SCD] connect $net
      set net [output_net $inst Q]
      lassign [centre $inst] x y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
      set previous $inst
      incr length
    }
  }

  # Gate the chain's end with test_mode, so that scan_out stays low in use:
  # the last flop of a chain may have no reset, and an unknown output after
  # reset is not allowed
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation $last_x $last_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $net

  # Drive scan_out from the gate through the buffer that held it low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set old_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  $driver setLocation $last_x $last_y
  $driver setPlacementStatus PLACED
  if {$old_net ne "NULL"} {
    lappend tie_nets [$old_net getName]
  }
  lassign [port_centre "scan_out\[$chain\]"] port_x port_y
  set wire [expr {$wire + abs($port_x - $last_x) + abs($port_y - $last_y)}]
  puts [format "chain %2d: %d flops, clocks %s, ends on %s, %.0f um of chain wire" \
    $chain $length [join $clocks " "] [$previous getName] [um $wire]]
}
puts "lockup latches: $lockups"

# Remove the tie cells, and buffers behind them, that held scan_out low and
# now drive nothing
set tie_nets [lsort -unique $tie_nets]
while {[llength $tie_nets]} {
  set net [$block findNet [lindex $tie_nets 0]]
  set tie_nets [lrange $tie_nets 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [llength [$net getBTerms]]} continue
  set input [$driver findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    lappend tie_nets [[$input getNet] getName]
  }
  puts "removed [[$driver getMaster] getName] [$driver getName], which drove nothing"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

connect_supplies
save_stage 4_2_chains
