# Partition abstract for the top

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_stage $::env(ABSTRACT_STAGE)
set out_dir $::env(ABSTRACT_DIR)
set corner $::env(CORNERS)
file mkdir $out_dir

# Read the placed partition
read_db $::env(RESULTS_DIR)/$source_stage.odb
puts "abstract: read $source_stage.odb of $::env(DESIGN_NAME) at corner $corner"

# Constrain without driving cells
# write_timing_model counts the clock port's driving cell into every arc, so the views are cut from a
# copy of the partition SDC without set_driving_cell.
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match "3_*" $source_stage] || [string match "4_*" $source_stage] || [string match "5_*" $source_stage]} {
  estimate_parasitics -placement
}
if {[string match "4_*" $source_stage] || [string match "5_*" $source_stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner
write_timing_model -scene $corner $out_dir/$::env(DESIGN_NAME)_$corner.lib
puts "abstract: wrote $out_dir/$::env(DESIGN_NAME)_$corner.lib"

# Write the outline, pins and obstructions once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
  puts "abstract: wrote $out_dir/$::env(DESIGN_NAME).lef"
}
