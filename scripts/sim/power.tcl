# Power of one activity window

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# Use extracted wires where the layout has them
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

report_power
report_power -digits 6 > $::env(POWER_REPORT)
