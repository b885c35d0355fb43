# Setup repair before detailed placement

# Load the step's settings, which this step does not set by itself
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Hold scan_en low for this repair only
# The flow's own mode leaves scan_en free, so its tree of some 8,000 pins is timed at the 0.833 ns
# period, a case that no sign-off mode has. Repair would otherwise spend itself there.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
