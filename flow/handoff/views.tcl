# Hand-off views of one level at one corner

source [file join [file dirname [info script]] load.tcl]
set corner $::env(CORNERS)
set label [dict get $signoff_corners $corner]
set views $::env(HANDOFF_VIEWS)
file mkdir $views

# Read the views' constraints on the built tree
# Parasitics are read again after the SDC, because its loads only reach nets that are annotated afresh.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_parasitics
set_propagated_clock [all_clocks]

# Keep source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model -scene $corner -library_name ${design}_$label $views/${design}_$corner.lib
puts "handoff: wrote $views/${design}_$corner.lib"

# Write the abstract and netlists once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "handoff: wrote $views/$design.lef"
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  write_verilog -include_pwr_gnd $views/$design.pg.v
  puts "handoff: wrote $views/$design.v and $views/$design.pg.v"
}
