# Top report by stage and sign-off mode

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
set reports $::env(REPORTS_DIR)

# Time one sign-off mode, func unless REPORT_MODE names another
# The flow runs the SDC in its own mode, in which scan_en is free and switches within the 0.833 ns
# period. Sign-off holds scan_en at 0 in func and times shift at 10 ns, so the placed top is judged here
# by those modes.
set mode func
if {[info exists ::env(REPORT_MODE)]} {
  set mode $::env(REPORT_MODE)
}
set ::env(SIGNOFF_MODE) $mode
# Time ports against the built tree once there is one
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match "5_*" $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# Report slack by corner
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "top report: $stage %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
}
puts [format "top report: $stage %s setup TNS %.1f ps, hold TNS %.1f ps" $mode \
  [total_negative_slack -max] [total_negative_slack -min]]
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/${stage}_${mode}_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/${stage}_${mode}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/${stage}_${mode}_hold_paths.rpt

# Count cells and utilization of the top rows
set cells 0
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "top report: %d cells, %.0f um2 of cells in %.0f um2 of top rows, %.1f%%" \
  $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
