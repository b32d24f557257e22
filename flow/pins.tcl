# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set core_lly [um [[$block getCoreArea] yMin]]
set core_ury [um [[$block getCoreArea] yMax]]

# Place pins evenly from start to end along one edge, on the track grid
proc spread_pins {names edge start end} {
  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set i 0
  foreach name $names {
    set at [expr {$start + ($i + 0.5) * $step}]
    switch $edge {
      west {
        set at [expr {round($at / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list 0.5 $at] -pin_size {1.0 0.2}
      }
      east {
        set at [expr {round($at / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list [expr {[um [$die xMax]] - 0.5}] $at] \
          -pin_size {1.0 0.2}
      }
      north {
        set at [expr {round($at / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $at [expr {[um [$die yMax]] - 0.5}]] \
          -pin_size {0.2 1.0}
      }
    }
    incr i
  }
}

proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  lsort -dictionary $found
}

# ADC bus on the west edge in channel order, channel 0 south, valid in the middle
set adc [ports_like adc_data*]
set west [concat [lrange $adc 0 95] [ports_like adc_valid] [lrange $adc 96 end]]
spread_pins $west west $core_lly $core_ury

# Event bus on the east edge, on the middle half beside the formatter
set east [concat [ports_like evt_data*] [ports_like evt_valid]]
set middle [expr {($core_lly + $core_ury) / 2.0}]
set quarter [expr {($core_ury - $core_lly) / 4.0}]
spread_pins $east east [expr {$middle - $quarter}] [expr {$middle + $quarter}]

# Everything else on the north edge, over the west region and the first spine
set north {}
foreach pattern {clk rst_n clk_reg rst_reg_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
                 tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_in* scan_out*} {
  set north [concat $north [ports_like $pattern]]
}
set placed [concat $west $east $north]
foreach name [ports_like *] {
  if {$name ni $placed} {
    error "port $name has no side"
  }
}
set north_start [expr {[um [$core xMin]] + 20.0}]
set north_end [expr {[um [$core xMin]] + $::env(NORTH_PIN_SPAN)}]
spread_pins $north north $north_start $north_end
