# Partition abstract and timing views

# Load the final layout with the views' constraints
# Ports are budgeted against the built tree, so the SDC must see it as built.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb rdp_channel_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Keep source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write one corner
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
write_timing_model -scene $corner $views/rdp_channel_$corner.lib
puts "views: wrote $views/rdp_channel_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rdp_channel.lef
  puts "views: wrote $views/rdp_channel.lef"
}
