# Spare cells

# Place one group of spare cells at each point of a grid whose columns stand
# SPARE_PITCH apart and whose rows run along the middle of every engine
# channel and of every stack of macros. A point that falls on a macro or its
# halo moves north or south to the nearest free row. Gates keep their inputs
# tied low and stay out of repair. The flip-flop takes the free clock, its
# reset is tied high, and scan stitching puts it in a chain. On the core
# reset the 117 flip-flops lengthened its tree so far that the reset paths
# of the TAP mode missed by 1.4 ns at global route (layout g3).
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [dbu 3.78]
set site_width [dbu 0.48]
set halo [dbu $::env(MACRO_HALO)]
set pitch [dbu $::env(SPARE_PITCH)]
set spare_kinds {inv_1 inv_1 nand2_1 nand2_1 nor2_1 nor2_1 a21oi_1 o21ai_1 mux2_1
  xor2_1 buf_2 dlygate4sd3_1 slgcp_1 sdfrbpq_1}

# Collect the macros' boxes with their halos
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A group also keeps off the two rows beside each macro's halo, where the
# read capture registers stand at the SRAM pins
proc spare_blocked {x y width} {
  set clear [expr {2 * $::row_height}]
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + 2 * $::row_height > $y0 - $clear && $y < $y1 + $clear} {
      return 1
    }
  }
  return 0
}

# Find the rows: the middle of each macro stack and of each gap between
# stacks, taken over the macros' y extents
set spans {}
foreach box $blocked {
  lappend spans [list [lindex $box 1] [lindex $box 3]]
}
set spans [lsort -integer -index 0 $spans]
set stacks {}
foreach span $spans {
  lassign $span y0 y1
  if {[llength $stacks] && $y0 <= [lindex $stacks end 1]} {
    lset stacks end 1 [expr {max([lindex $stacks end 1], $y1)}]
  } else {
    lappend stacks [list $y0 $y1]
  }
}
set rows {}
set last [$core yMin]
foreach stack $stacks {
  lassign $stack y0 y1
  set y0 [expr {max($y0, [$core yMin])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$y0 - $last > 4 * $row_height} {
    lappend rows [expr {($last + $y0) / 2}]
  }
  lappend rows [expr {($y0 + $y1) / 2}]
  set last $y1
}
if {[$core yMax] - $last > 4 * $row_height} {
  lappend rows [expr {($last + [$core yMax]) / 2}]
}

# Find each group's place, snapped to rows and sites
set group_width [dbu 36.0]
set points {}
for {set column [expr {[$core xMin] + $pitch / 2}]} {$column < [$core xMax]} {incr column $pitch} {
  set x [expr {min($column - $group_width / 2, [$core xMax] - $group_width)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  foreach y $rows {
    set best {}
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {-1 1} {
        set candidate [expr {$y + $sign * $step * $row_height}]
        set row [expr {($candidate - [$core yMin]) / $row_height}]
        set candidate [expr {[$core yMin] + $row * $row_height}]
        if {$candidate < [$core yMin] || $candidate + 2 * $row_height > [$core yMax]} continue
        if {![spare_blocked $x $candidate $group_width]} {
          set best $candidate
          break
        }
      }
      if {$best ne {}} break
    }
    if {$best eq {}} {
      error "no free place for a spare group near ([um $x], [um $y]) um"
    }
    if {[list $x $best] ni $points} {
      lappend points [list $x $best]
    }
  }
}

# Find the nets that the flip-flops take
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
puts "spare flip-flops: clock [$clock_net getName], scan enable [$scan_enable getName], reset tied high"

# Create and connect the groups, two rows of cells each. Each tie cell
# serves at most eight inputs, the kit's fanout limit, and it and its net
# stay out of repair and tie sharing with the spares.
set tie_master [$db findMaster sg13g2_tielo]
set group 0
set total_area 0
set held {}
foreach point $points {
  lassign $point x0 y0
  set x $x0
  set y $y0
  set ties 0
  set tie_loads 8
  set index 0
  foreach kind $spare_kinds {
    set master [$db findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
      error "no cell sg13g2_$kind"
    }
    set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
    incr index
    if {$x + [$master getWidth] > $x0 + $group_width && $y == $y0} {
      set x $x0
      set y [expr {$y0 + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    set total_area [expr {$total_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch -- $kind/[$mterm getName] {
        sdfrbpq_1/CLK { $iterm connect $clock_net }
        sdfrbpq_1/RESET_B {
          set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "spare_${group}_tie_high"]
          set high_net [odb::dbNet_create $block "spare_${group}_high"]
          [$high findITerm L_HI] connect $high_net
          $high setLocation $x0 $y0
          $high setPlacementStatus PLACED
          $iterm connect $high_net
          lappend held $high $high_net
          set total_area [expr {$total_area + [um [[$high getMaster] getWidth]] * [um [[$high getMaster] getHeight]]}]
        }
        sdfrbpq_1/SCE { $iterm connect $scan_enable }
        sdfrbpq_1/SCD {}
        default {
          if {$tie_loads == 8} {
            set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$ties"]
            set tie_net [odb::dbNet_create $block "spare_${group}_low_$ties"]
            [$tie findITerm L_LO] connect $tie_net
            $tie setLocation $x0 $y0
            $tie setPlacementStatus PLACED
            lappend held $tie $tie_net
            set total_area [expr {$total_area + [um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]
            set tie_loads 0
            incr ties
          }
          $iterm connect $tie_net
          incr tie_loads
        }
      }
    }
    if {$kind ne "sdfrbpq_1"} {
      lappend held $inst
    }
  }
  incr group
}
foreach object $held {
  $object setDoNotTouch 1
}
connect_supplies
puts [format "spare groups: %d of %d cells each with their tie cells, %.0f um2" $group [llength $spare_kinds] $total_area]
