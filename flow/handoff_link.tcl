# Netlist with the physical-only cells, linked in the timer

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_TOP)
set count [llength [get_cells *]]
set result [open $::env(HANDOFF_RESULT) w]
puts $result "$::env(HANDOFF_NETLIST) $count"
close $result
puts "handoff link: $count instances in $::env(HANDOFF_NETLIST)"
