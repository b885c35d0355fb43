# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set work $::env(WORK_HOME)

# Write the layout for other tools
write_def $work/placed.def
puts "report: wrote $work/placed.def"

# Report timing over both corners
puts "report: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts "report: hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
report_checks -path_delay max -group_path_count 10 -format end > $reports/3_9_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $reports/3_9_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_9_hold_paths.rpt

# Check constraints
check_setup -verbose > $reports/3_9_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_9_electrical.rpt

# Check placement and supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Count cells and area
report_design_area
report_cell_usage -verbose > $reports/3_9_cell_usage.rpt
