# Shift timing of every scan flop

proc progress {text} {
  puts "shift timing: $text"
  flush stdout
}

# Read the level in shift mode
foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SHIFT_NETLIST)
link_design $::env(SHIFT_TOP)
set ::SIGNOFF_MODE shift
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
progress "$::env(SHIFT_NETLIST) read with $::env(SHIFT_SDC) in shift"

# Find the scan flops and the gates
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
progress "[llength $scan_flops] scan flops, [llength $gates] clock gates"

# Count the scan inputs without a setup or a hold check
# A scan input whose flop sees no clock edge has no check at all, and the timer reports its slack as INF.
set untimed 0
foreach flop $scan_flops {
  set scan_in [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
  set slacks [list [get_property $scan_in slack_max] [get_property $scan_in slack_min]]
  if {[lsearch -exact $slacks INF] >= 0 || [lsearch -exact $slacks -INF] >= 0} {
    incr untimed
    if {$untimed <= 5} {
      progress "untimed [get_full_name $scan_in], slacks $slacks"
    }
  }
}

if {[llength $scan_flops] == 0 || $untimed > 0} {
  progress "FAIL, $untimed of [llength $scan_flops] scan inputs have no setup or hold check"
  exit 1
}
progress "PASS, the scan inputs of all [llength $scan_flops] scan flops have setup and hold checks"
exit 0
