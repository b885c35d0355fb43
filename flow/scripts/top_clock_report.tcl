# Top clock arrival by port register group

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set report_corner $::env(CORNERS)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)

# Pick parasitics for the stage
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match "5_*" $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Read the partition's own insertion delay from its view
# The first column is the smallest clock slew, close to what the tree delivers at the pin.
set view [open $::env(PARTITION_VIEWS)/rdp_channel_$report_corner.lib]
set text [read $view]
close $view
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $kind]
  regexp $pattern $text -> value
  set insertion($kind) $value
}

# Gather clock arrivals at one group of clock pins
proc arrivals {pins kind} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_${kind}_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend values $arrival
    }
  }
  return $values
}

proc summary {name values} {
  if {[llength $values] == 0} {
    puts [format "clock report: %-28s no clocked pins" $name]
    return
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  set mean [expr {$total / [llength $values]}]
  puts [format "clock report: %-28s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
    $name [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  return $mean
}

puts "clock report: $stage at $report_corner, partition insertion $insertion(min) to $insertion(max) ps"

# Report the top's port register groups
set groups {
  output "output stage (phy_*)" "g_channel*.u_port.phy_*"
  issue "issue capture (cmd_*)" "g_channel*.u_port.issue_*"
  ready "cmd_ready" "u_core_regs.cmd_ready*"
  record "record capture (rec_*)" "g_channel*.u_port.first_rec_*"
  fuse "repair-map load (fuse_*)" "u_fuse_pipe.*"
  log "error log" "u_error_log.*"
  apb "APB slave" "u_apb_slave.*"
}
foreach {key name pattern} $groups {
  set pins [get_pins -quiet $pattern/CLK]
  set mean($key) [summary $name [arrivals $pins max]]
}

# Report the partitions' clock pins and their registers through the view
foreach index {0 1 2 3} {
  set pin [get_pins u_channel_$index/core_clk]
  set arrival [lindex [arrivals $pin max] 0]
  puts [format "clock report: u_channel_%d/core_clk %6.1f ps, registers %6.1f to %6.1f ps" $index $arrival \
    [expr {$arrival + $insertion(min)}] [expr {$arrival + $insertion(max)}]]
  lappend partition_registers [expr {$arrival + ($insertion(min) + $insertion(max)) / 2.0}]
}
set partition_mean [summary "partition registers (view)" $partition_registers]
set early [expr {$partition_mean - $mean(output)}]
puts [format "clock report: output stage clocked %.1f ps ahead of the partition registers" $early]

# Report the edge 7 to edge 8 hop and the issue path
set hop_ends [get_pins g_channel*.u_port.phy_*/D]
set hop_starts [get_pins {u_channel_*/phy_*}]
set issue_ends [get_pins {u_channel_*/cmd_*}]
foreach {name kind from to} [list hop setup $hop_starts $hop_ends hop hold $hop_starts $hop_ends \
    issue setup {} $issue_ends issue hold {} $issue_ends] {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  if {$from eq {}} {
    set paths [find_timing_paths -to $to -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -through $from -to $to -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
  }
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { incr failing }
  }
  puts [format "clock report: %s %s at %s, %d paths, worst slack %.1f ps, %d failing" \
    $name $kind $report_corner [llength $paths] $worst $failing]
  if {$from eq {}} {
    report_checks -to $to -path_delay $delay -format full_clock_expanded \
      > $reports/${stage}_${name}_${kind}_$report_corner.rpt
  } else {
    report_checks -through $from -to $to -path_delay $delay -format full_clock_expanded \
      > $reports/${stage}_${name}_${kind}_$report_corner.rpt
  }
}
