# Boundary timing of one level at one corner

source [file join [file dirname [info script]] load.tcl]
set report $::env(HANDOFF_REPORT)

# Time the layout with its handed-off constraints
# Parasitics are read again after the SDC, because its loads only reach nets that are annotated afresh.
read_sdc $::env(HANDOFF_SDC)
read_parasitics
puts "handoff: $design timed with $::env(HANDOFF_SDC) at corner $::env(CORNERS)"

# Report each endpoint of each checked input by data edge, and each launch of each checked output
file delete $report
foreach side {max min} {
  foreach port $::env(HANDOFF_INPUTS) {
    foreach from {-rise_from -fall_from} {
      report_checks $from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew} -digits 3 >> $report
    }
  }
  foreach port $::env(HANDOFF_OUTPUTS) {
    report_checks -to [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 20 \
      -format full_clock_expanded -fields {slew} -digits 3 >> $report
  }
}
puts "handoff: wrote $report"
