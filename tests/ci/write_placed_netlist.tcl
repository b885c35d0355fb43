# Placed netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Write the netlist without fill or tap cells
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)
puts "netlist: wrote $::env(PLACED_NETLIST)"
