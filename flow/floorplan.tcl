# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# Sum cell and macro area of the first synthesis
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set frozen_area $::env(FROZEN_AREA_UM2)
set aspect $::env(DIE_ASPECT)
set die_limit [expr {$::env(DIE_AREA_LIMIT_MM2) * 1e6}]

puts [format "synthesis: cells %.0f um2, macros %.0f um2; frozen design %.0f um2 of cells and macros" \
  $cell_area $macro_area $frozen_area]

# Size the core for the planned utilization at the frozen design's area
# The margins are whole sites (0.48) across and whole rows (3.78) up.
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set core_needed [expr {$frozen_area / $utilization}]
set b [expr {2.0 * $margin_x + 2.0 * $aspect * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_needed}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Round the rows up, so that the frozen area lands at or under the target
set rows [expr {int(ceil(($die_height - 2.0 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set sites [expr {int(round(($aspect * $die_height - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
if {$die_width * $die_height > $die_limit} {
  error [format "die of %.0f um2 over the %.0f um2 limit" [expr {$die_width * $die_height}] $die_limit]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

puts [format "die %.2f x %.2f um (%.3f mm2, %.4f:1), core %.2f x %.2f um, %d rows of %d sites, utilization %.2f%% at the frozen area" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
  $core_width $core_height $rows $sites [expr {100.0 * $frozen_area / ($core_width * $core_height)}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]

# Remove rows under the macros and their halos
# The kit's cells carry their own well ties, so no tap cells are placed.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Record the floorplan for its check
set record [open [file join $build_dir floorplan.json] w]
puts $record [format {{"synth_cell_area_um2": %.1f, "frozen_area_um2": %.1f, "macro_area_um2": %.1f,
 "core_utilization_pct": %s, "die_aspect": %s, "die_area_limit_um2": %.1f,
 "die_width_um": %.3f, "die_height_um": %.3f, "core_width_um": %.3f, "core_height_um": %.3f,
 "margin_x_um": %.3f, "margin_y_um": %.3f, "macro_halo_um": %s, "west_region_um": %s, "macro_field_um": %s,
 "min_macro_gap_um": %s, "max_local_density_pct": %s,
 "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]}} \
  $cell_area $frozen_area $macro_area $::env(CORE_UTILIZATION) $aspect $die_limit \
  $die_width $die_height $core_width $core_height $margin_x $margin_y $::env(MACRO_HALO) \
  $::env(WEST_REGION) $::env(MACRO_FIELD) $::env(MACRO_GAP) $::env(MAX_LOCAL_DENSITY)]
close $record

save_stage 1_floorplan
