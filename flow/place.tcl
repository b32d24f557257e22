# Placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Repair takes no clock gates, bus keepers or scan flops of its own choosing
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# Find the read capture register of each macro data pin, in pin order
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set captures {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set load
    }]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x [[lindex $loads 0] getInst]]
  }
  lappend captures [list $macro [lsort -integer -index 0 $pins]]
}

# Hold each capture register beside its pin during global placement, in two
# rows just outside the halo, so that the read path gets no long wire.
# The pins stand 11.24 um apart and a scan flop is 16.8 um wide.
set held {}
foreach entry $captures {
  lassign $entry macro pins
  set box [$macro getBBox]
  set halo $::env(MACRO_HALO)
  if {[$macro getOrient] eq "R0"} {
    set row [expr {floor(([um [$box yMin]] - $halo - [um [$core yMin]]) / $row_height) - 1}]
    set step -1
  } else {
    set row [expr {ceil(([um [$box yMax]] + $halo - [um [$core yMin]]) / $row_height)}]
    set step 1
  }
  set index 0
  foreach pin $pins {
    lassign $pin x flop
    set width [um [[$flop getMaster] getWidth]]
    set column [expr {round(([um $x] - $width / 2.0 - [um [$core xMin]]) / $site_width)}]
    set y [expr {[um [$core yMin]] + ($row + $step * ($index % 2)) * $row_height}]
    $flop setLocation [dbu [expr {[um [$core xMin]] + $column * $site_width}]] [dbu $y]
    $flop setPlacementStatus FIRM
    lappend held $flop
    incr index
  }
}
puts "read capture registers held at their pins: [llength $held]"

# Place globally, timing driven on ideal clocks
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Free the capture registers for legalization
foreach flop $held {
  $flop setPlacementStatus PLACED
}

# Buffer long and heavy nets, then repair setup as far as ideal clocks allow
estimate_parasitics -placement
repair_design -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -setup -max_utilization $::env(REPAIR_MAX_UTILIZATION) -repair_tns $::env(REPAIR_TNS)

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_place

# Report timing at the slow corner
estimate_parasitics -placement
set reports [file join $build_dir reports]
file mkdir $reports
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > [file join $reports place_wns.txt]
report_tns -digits 3 > [file join $reports place_tns.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  -digits 3 > [file join $reports place_worst_ends.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > [file join $reports place_worst_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.txt]
report_design_area
report_design_area > [file join $reports place_area.txt]

# Estimate congestion by a global route that is not kept
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file [file join $reports place_congestion.rpt] -verbose
