# Top repair after global route

set block [ord::get_db_block]

# Time the routed estimate against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair setup with scan_en held low
# The flow's own mode leaves scan_en free at the 0.833 ns period, a case that no sign-off mode has.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]

# Repair hold with scan_en free
repair_timing_helper -hold

# Fence new TSV hold buffers into the north strip
source [file join [file dirname [info script]] top_strip_hold.tcl]
fence_strip_hold $block 0

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
