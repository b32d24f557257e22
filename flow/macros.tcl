# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# Find the macros by their masters, in order of bin and channel group
proc find_macros {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] instances of $pattern, expected $count"
  }
  lsort -dictionary $found
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# Place one macro with its lower left corner at x, y on the manufacturing grid
proc put_macro {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set grid 0.005
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
    error "$name landed at [um [$box xMin]] [um [$box yMin]], not at $x $y"
  }
}

set wide [find_macros RM_IHPSG13_1P_256x64_* 16]
set log_tables [find_macros RM_IHPSG13_1P_256x16_* 4]
set calibration [find_macros RM_IHPSG13_1P_256x32_* 1]

lassign [master_size [lindex $wide 0]] wide_width macro_height
lassign [master_size [lindex $log_tables 0]] log_width log_height
lassign [master_size $calibration] cal_width cal_height
if {$log_height != $macro_height || $cal_height != $macro_height} {
  error "macro heights differ, the bands assume one height"
}

# Bands, south to north, one per depth bin: a lower row facing up (MX), the
# engine channel, an upper row facing down (R0). Bins meet back to back, the
# north and south rows stand on the core edge.
set gap $::env(MACRO_GAP)
set channel [expr {($core_ury - $core_lly - 8.0 * $macro_height - 3.0 * $gap) / 4.0}]
set channel [expr {floor($channel / 0.42) * 0.42}]
set band_pitch [expr {2.0 * $macro_height + $channel + $gap}]
puts [format "engine channels %.2f um high, back-to-back gap %.2f um" $channel $gap]

# Columns: two 256x64 columns and the 256x16 column spread over the field,
# with north-south spines between them
set field_west [expr {$core_llx + $::env(WEST_REGION)}]
set field_east [expr {min($field_west + $::env(MACRO_FIELD), $core_urx - $::env(EAST_REGION))}]
# Keep the east column's edge and halo off the TopMetal1 straps: where a
# strap stood over that edge (layouts b2 and b3), the grid's TopVia1 cuts of
# the macro grid and the core grid met there and broke cut and spacing rules.
# The straps of both rails stand every half pitch from the offset.
set strap_step [expr {$::env(STRAP_PITCH) / 2.0}]
set clearance 2.0
set edge_west [expr {$field_east - $clearance}]
set edge_east [expr {$field_east + $::env(MACRO_HALO) + $clearance}]
set first [expr {int(floor(($edge_west - $core_llx - $::env(STRAP_OFFSET) - $::env(STRAP_WIDTH)) / $strap_step))}]
for {set strap $first} {$strap <= $first + 2} {incr strap} {
  set strap_west [expr {$core_llx + $::env(STRAP_OFFSET) + $strap * $strap_step}]
  set strap_east [expr {$strap_west + $::env(STRAP_WIDTH)}]
  if {$strap_west < $edge_east && $strap_east > $edge_west} {
    set field_east [expr {$strap_west - $::env(MACRO_HALO) - $clearance}]
    puts [format "macro field's east edge moved west of the TopMetal1 strap at %.2f um" $strap_west]
    break
  }
}
set spine [expr {($field_east - $field_west - 2.0 * $wide_width - $log_width) / 2.0}]
if {$spine < 2.0 * $::env(MACRO_HALO)} {
  error "spines of $spine um leave no room between the macro columns"
}
set column_a $field_west
set column_b [expr {$column_a + $wide_width + $spine}]
set column_c [expr {$field_east - $log_width}]
puts [format "macro field %.1f to %.1f um, spines %.1f um" $field_west $field_east $spine]

for {set bin 0} {$bin < 4} {incr bin} {
  set lower_y [expr {$core_lly + $bin * $band_pitch}]
  set upper_y [expr {$lower_y + $macro_height + $channel}]
  set group [lrange $wide [expr {4 * $bin}] [expr {4 * $bin + 3}]]
  put_macro [lindex $group 0] $column_a $upper_y R0
  put_macro [lindex $group 1] $column_b $upper_y R0
  put_macro [lindex $group 2] $column_a $lower_y MX
  put_macro [lindex $group 3] $column_b $lower_y MX
  put_macro [lindex $log_tables $bin] $column_c $upper_y R0
  # The calibration table sits at the east end of bin 2's lower row, next to the formatter
  if {$bin == 2} {
    put_macro $calibration [expr {$field_east - $cal_width}] $lower_y MX
  }
}

# Keep cells off a halo round each macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $::env(MACRO_HALO)]
    set blockage [odb::dbBlockage_create $block \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
