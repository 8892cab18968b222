# LIBRARIES
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}

# DESIGN
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
report_power -digits 6
puts "POWER JSON BEGIN"
report_power -digits 6 -format json
puts "POWER JSON END"
