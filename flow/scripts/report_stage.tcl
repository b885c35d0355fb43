# Layout stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set sdc [expr {$stage eq "6_final" ? "6_final.sdc" : [string range $stage 0 0] eq "5" ? "5_1_grt.sdc" : "4_cts.sdc"}]
load_design $stage.odb $sdc
set reports $::env(REPORTS_DIR)

# Pick parasitics for the stage
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "6_final" && [file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "report: $stage timed on extracted parasitics"
} elseif {$stage eq "4_cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Time ports against the built tree
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]

# Report timing over both corners
puts "report: $stage setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts "report: $stage hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
foreach corner $::env(CORNERS) {
  puts "report: $stage $corner setup [format %.1f [worst_slack -max -scene $corner]] ps, hold [format %.1f [worst_slack -min -scene $corner]] ps"
}
report_checks -path_delay max -group_path_count 10 -format end > $reports/${stage}_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $reports/${stage}_hold_paths.rpt
report_clock_skew > $reports/${stage}_clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# Count cells and area
report_design_area
