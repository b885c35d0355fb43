# Flat timing across both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat $mode $corner"
set partitions {u_channel_0 u_channel_1 u_channel_2 u_channel_3}
set complete 1

# Check the inputs
foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_CHANNEL_NETLIST FLAT_CHANNEL_SPEF FLAT_TOP_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$label: FAIL, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_CHANNEL_NETLIST) \
                $::env(FLAT_CHANNEL_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $path]} {
    puts "$label: FAIL, $path is missing"
    exit 1
  }
}

# Read the corner's Liberty
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
puts "$label: [llength $::env(FLAT_LIBS)] Liberty files read"

# Link the top over the partition netlist
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rdp_top
puts "$label: linked rdp_top from $::env(FLAT_TOP_NETLIST) and $::env(FLAT_CHANNEL_NETLIST)"

# Read the parasitics, each partition under its instance
proc read_top_spef {label} {
  if {$::env(FLAT_TOP_SPEF) eq "none"} {
    return 0
  }
  if {![file readable $::env(FLAT_TOP_SPEF)]} {
    puts "$label: FAIL, $::env(FLAT_TOP_SPEF) is missing"
    exit 1
  }
  read_spef $::env(FLAT_TOP_SPEF)
  return 1
}

if {![read_top_spef $label]} {
  puts "$label: no parasitics for the top, its wires are timed as ideal"
  set complete 0
}
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
}
puts "$label: parasitics read from $::env(FLAT_TOP_SPEF) and $::env(FLAT_CHANNEL_SPEF)"

# Read the top constraints in this mode on the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
puts "$label: reading $::env(FLAT_SDC), which times the whole block once to find the mean clock arrival"
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "$label: constraints read"

# Derate the partitions' reorder macros as the partition constraints do
# The top constraints do not name them, because the top sees each partition through its own Liberty.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Annotate the top again, because the loads set in the constraints are only timed right after a fresh read
read_top_spef $label

# Report the worst paths of the whole block
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]

# Report the boundary paths
# Partition outputs run into the top's output stage, and the issue capture flops feed the partitions' cmd pins.
proc boundary_slack {through delay} {
  set paths [find_timing_paths -through [get_pins $through] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [get_property [lindex $paths 0] slack]
}

set boundaries [dict create outputs {u_channel_*/phy_*} issue {u_channel_*/cmd_*}]
set boundary_results {}
dict for {name pins} $boundaries {
  report_checks -through [get_pins $pins] -path_delay max -format full_clock_expanded -digits 1
  report_checks -through [get_pins $pins] -path_delay min -format full_clock_expanded -digits 1
  foreach delay {max min} {
    lappend boundary_results "$name-[expr {$delay eq "max" ? "setup" : "hold"}]" [boundary_slack $pins $delay]
  }
}

# Print one result line for the runner
set text [format "setup %.1f hold %.1f" $setup $hold]
foreach {name slack} $boundary_results {
  if {$slack eq "none"} {
    append text " $name none"
  } else {
    append text [format " %s %.1f" $name $slack]
  }
}
puts "$label: result $text complete $complete"
