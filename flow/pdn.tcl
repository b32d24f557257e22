# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_scan

set block [ord::get_db_block]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps north to south over the whole core,
# Metal5 straps east to west
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -spacing [expr {$::env(STRAP_PITCH) / 2.0 - $::env(STRAP_WIDTH)}] -offset $::env(STRAP_OFFSET) -extend_to_boundary
# Keep the via stacks 10 cuts wide, as under a 4 um strap, so that the wider
# straps take no more tracks from Metal2 to Metal4
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 10

# Join the TopMetal1 straps east to west with Metal5 straps, so that the current
# of each tap spreads over every strap and not through the Metal1 rails alone
add_pdn_stripe -grid core_grid -layer Metal5 -width $::env(CROSS_STRAP_WIDTH) -pitch $::env(CROSS_STRAP_PITCH) \
  -spacing [expr {$::env(CROSS_STRAP_PITCH) / 2.0 - $::env(CROSS_STRAP_WIDTH)}] -offset $::env(CROSS_STRAP_OFFSET)
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Macro grid: Metal5 straps across each macro's Metal4 supply pins, up to TopMetal1
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macro_grid -macro -cells $macro_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# Supply pins: three TopMetal1 taps per rail on the north edge and three on the
# south, on the straps nearest 1/6, 1/2 and 5/6 of the width
set die [$block getDieArea]
set die_width [um [$die xMax]]
set tap_length 5.0
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} kind {POWER GROUND} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer} continue
      if {[$wire yMin] == [$die yMin] && [$wire yMax] == [$die yMax]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  if {[llength $straps] < 3} {
    error "$net_name has [llength $straps] TopMetal1 straps from edge to edge"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  # Drop the pins that the grid generator made at every strap end
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType $kind
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach share {0.1667 0.5 0.8333} {
    set target [dbu [expr {$share * $die_width}]]
    set best [lindex [lsort -integer -index 0 [lmap strap $straps {
      list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $target)}] {*}$strap
    }]] 0]
    lassign $best distance x_min x_max
    foreach {y_min y_max} [list [$die yMin] [expr {[$die yMin] + [dbu $tap_length]}] \
                                [expr {[$die yMax] - [dbu $tap_length]}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
      $bpin setPlacementStatus FIRM
    }
    puts [format "%s taps at x = %.2f um" $net_name [um [expr {($x_min + $x_max) / 2}]]]
  }
}

# Check that every shape and pin of each rail is joined
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
