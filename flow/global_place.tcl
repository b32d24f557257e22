# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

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

# Place globally, timing driven on ideal clocks. The placer's own repairs are
# not kept: on ideal clocks and rough wires they left 16,400 buffers (6.5% of
# the cell area) that later stages did not need, and repair after legal
# placement adds what the timing asks for.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

# Free the capture registers for legalization
foreach flop $held {
  $flop setPlacementStatus PLACED
}

# Add the spare cells
source [file join $flow_dir spares.tcl]

save_stage 4_1_global
