# Netlist and estimated parasitics of a placed level

foreach lef $::env(IDLE_LEFS) {
    read_lef $lef
}
foreach library $::env(IDLE_LIBERTY) {
    read_liberty $library
}
read_def $::env(IDLE_DEF)

# Estimate wires from the placement with the flow's RC
source $::env(IDLE_SET_RC)
estimate_parasitics -placement -spef_file $::env(IDLE_SPEF_OUT)

# Write the database's netlist, physical cells left out
write_verilog $::env(IDLE_NETLIST_OUT)
puts "IDLE placed done"
