# Clock trees

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Take the SRAM clock pins off the register tree; they get a branch of their own
set sram_pins {}
set sram_source NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    if {$sram_source eq "NULL"} {
      set sram_source [$iterm getNet]
    } elseif {[$iterm getNet] ne $sram_source} {
      error "SRAM clock pins are on more than one net"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
if {[llength [$sram_source getBTerms]] != 1} {
  error "SRAM clock net [$sram_source getName] is not a clock port"
}
puts "SRAM clock pins taken off [$sram_source getName]: [llength $sram_pins]"

# Build the register trees: leaves of 8 sinks at most for the kit's fanout
# limit, and skew bounded so that the builder does not spend it on timing
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Hang the SRAM clock pins on a branch of their own from the clock port.
# The branch is shorter than the register tree, so each SRAM is clocked
# ahead of the field registers that drive its inputs (hold on A_ADDR is about
# 0.85 ns slow) and ahead of its read capture registers (5.22 ns to A_DOUT).
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
foreach iterm $sram_pins {
  $iterm connect $sram_net
}
set port_box [[lindex [[lindex [$sram_source getBTerms] 0] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root]
[$root findITerm A] connect $sram_source
[$root findITerm X] connect $sram_net
$root setLocation [$port_box xMin] [expr {[$port_box yMin] - [dbu 20.0]}]
$root setPlacementStatus PLACED
connect_supplies
set tree_cells [llength [$block getInsts]]
detailed_placement
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
puts "SRAM branch: [expr {[llength [$block getInsts]] - $tree_cells}] cells added"
connect_supplies

# Read the constraints again, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the clk_reg and tck trees at their roots to the clk tree's mean
# arrival. In the scan modes one tester clock drives all three ports, and a
# tree 1.3 ns shorter than clk's would need that much hold delay on every
# path between them, which the functional paths of clk then pay in setup.
set target [mean_latency clk slow 16]
puts [format "clk mean arrival at slow: %.3f ns" $target]
foreach clock {clk_reg tck} {
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set location [list [um [$port_box xMin]] [expr {[um [$port_box yMin]] - 30.0}]]
  set added 0
  while {[set arrival [mean_latency $clock slow]] < $target - $::env(CTS_BALANCE_TOLERANCE)} {
    if {$added >= 40} {
      error "$clock still arrives at $arrival ns after 40 delay buffers, against $target"
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $clock] -location $location \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s: %d buffers at its root, mean arrival %.3f ns at slow, %.3f at fast against clk's %.3f" \
    $clock $added $arrival [mean_latency $clock fast] [mean_latency clk fast 16]]
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# Record every sink's clock arrival, for the SRAM lead and the skew check
set reports [file join $build_dir reports]
file mkdir $reports
write_clock_arrivals [file join $reports cts_clock_arrivals.tsv]

# Repair electrical limits, setup and hold at both corners
repair_design -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -setup -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
detailed_placement
check_placement -verbose
connect_supplies

save_stage 5_cts
