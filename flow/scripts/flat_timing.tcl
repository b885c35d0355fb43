# Flat timing across both levels

set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat $mode $corner"
set partitions {u_channel_0 u_channel_1 u_channel_2 u_channel_3}

# Report each step with the time taken so far
proc progress {text} {
  puts "$::label: $text at [expr {[clock seconds] - $::started}] s"
}

# Check the inputs
foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_CHANNEL_NETLIST FLAT_TOP_SPEF FLAT_CHANNEL_SPEF FLAT_SDC FLAT_CHANNEL_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$label: FAIL, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_CHANNEL_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_CHANNEL_SPEF) $::env(FLAT_SDC) $::env(FLAT_CHANNEL_SDC)] {
  if {![file readable $path]} {
    puts "$label: FAIL, $path is missing"
    exit 1
  }
}

# Read the corner's Liberty
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
progress "[llength $::env(FLAT_LIBS)] Liberty files read"

# Link the top over the partition netlist
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rdp_top
progress "linked rdp_top from $::env(FLAT_TOP_NETLIST) and $::env(FLAT_CHANNEL_NETLIST)"

# Read the parasitics, each partition under its instance
# A read of the top's file makes every net that crosses into a partition afresh from the top's half alone.
# The partitions are therefore read after the top each time, which joins both halves of those nets again.
proc read_parasitics {partitions} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
  }
  progress "parasitics read from $::env(FLAT_TOP_SPEF) and, under each partition, $::env(FLAT_CHANNEL_SPEF)"
}

read_parasitics $partitions

# Read the top constraints in this mode on the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
progress "reading $::env(FLAT_SDC), which times the whole block once to find the mean clock arrival"
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
progress "constraints read"

# Derate the partitions' reorder macros as the partition constraints do
# The top constraints do not name them, because the top sees each partition through its own Liberty.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Group the paths by interface
# A path that fits two groups is counted in only one of them. Paths in no group stay in the clock groups.
set to_partition_pins [get_pins {u_channel_*/cmd_* u_channel_*/cfg_* u_channel_*/map_* u_channel_*/rst_n u_channel_*/burst_open[*]}]
set from_partition_pins [get_pins {u_channel_*/phy_* u_channel_*/busy[*] u_channel_*/burst_dropped[*] u_channel_*/rec_*}]
group_path -name tsv -from [get_ports {tsv_lane[*]}]
group_path -name cmd-in -from [get_ports {cmd_valid[*] cmd_sid[*]}]
group_path -name phy-out -to [get_ports {phy_* cmd_ready[*]}]
group_path -name fuse -from [get_ports {fuse_valid fuse_addr[*] fuse_map[*]}]
group_path -name fuse -to [get_ports fuse_request]
group_path -name apb -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
group_path -name apb -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
group_path -name irq -to [get_ports irq_error]
group_path -name scan -from [get_ports {scan_in[*]}]
group_path -name scan -to [get_ports {scan_out[*]}]
group_path -name to-partition -through $to_partition_pins
group_path -name from-partition -through $from_partition_pins

set interfaces [dict create tsv tsv cmd-in cmd-in phy-out phy-out fuse fuse apb apb irq irq scan scan \
                  to-partition to-partition from-partition from-partition \
                  internal {core_clk apb_clk asynchronous {path delay} {gated clock}}]

# Annotate again, because the loads set in the constraints are only timed right after a fresh read
read_parasitics $partitions

# Check that every net across a boundary has both halves
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  puts "$label: FAIL, cannot read the parasitic annotation report"
  exit 1
}
puts "$label: annotation partial $partial unannotated $unannotated"

# Report the worst paths of each interface
# Each group name is passed as a list, because two of the tool's own group names contain a space.
proc worst_interface_slack {groups delay} {
  set worst none
  foreach group $groups {
    if {![sta::is_path_group_name $group]} continue
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

progress "worst setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]] over the whole block"
dict for {interface groups} $interfaces {
  foreach group $groups {
    if {![sta::is_path_group_name $group]} continue
    report_checks -path_group [list $group] -path_delay max -format full_clock_expanded -digits 1
    report_checks -path_group [list $group] -path_delay min -format full_clock_expanded -digits 1
  }
  set result "$label: slack $interface"
  foreach delay {max min} {
    set slack [worst_interface_slack $groups $delay]
    if {$slack ne "none"} {
      set slack [format %.2f $slack]
    }
    append result " $slack"
  }
  puts $result
}

progress "interfaces reported"

# Take each register's clock arrival the way the constraints do
# Each is midway between its early and late arrival, and the reference of the top budgets is their mean over core_clk.
set clock_arrival {}
foreach clock {core_clk apb_clk} {
  lassign [::clock_arrival::measure $clock] name clock_pins means
  dict for {pin corners} $clock_pins {
    set register [$pin instance]
    dict set clock_arrival [get_full_name $register] \
      [list $clock [sta::time_sta_ui [lindex [dict values $corners] 0]] [get_name [$register cell]]]
  }
  if {$clock eq "core_clk"} {
    set reference [sta::time_sta_ui [lindex [dict values $means] 0]]
  }
}
set chosen [lindex [array names ::clock_arrival::chosen core_clk,*] 0]
if {$chosen eq ""} {
  puts "$label: FAIL, the constraints took no reference pin for core_clk"
  exit 1
}
set reference_pin $::clock_arrival::chosen($chosen)
set reference_register [get_full_name [$reference_pin instance]]
puts [format "%s: reference core_clk %.1f %s %.1f %.1f %.1f" $label $reference $reference_register \
        [lindex [dict get $clock_arrival $reference_register] 1] \
        [get_property $reference_pin arrival_min_rise] [get_property $reference_pin arrival_max_rise]]

progress "arrivals at the register clock pins taken"

# Collect the registers at each end of an interface's paths
# Only the worst path to each endpoint is taken, so a launch register that is worst for no endpoint is left out.
proc path_registers {group clock_arrival} {
  set starts {}
  set ends {}
  foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_full_name [[get_property $path startpoint] instance]]
    set end [get_full_name [[get_property $path endpoint] instance]]
    if {[dict exists $clock_arrival $start]} { dict set starts $start 1 }
    if {[dict exists $clock_arrival $end]} { dict set ends $end 1 }
  }
  return [list [dict keys $starts] [dict keys $ends]]
}

set register_groups {}
foreach group {tsv cmd-in phy-out fuse apb irq scan to-partition from-partition} {
  lassign [path_registers $group $clock_arrival] starts ends
  switch $group {
    tsv { dict set register_groups tsv-capture $ends }
    cmd-in { dict set register_groups cmd-capture $ends }
    phy-out { dict set register_groups output-stage $starts }
    scan { dict set register_groups scan-ends [concat $starts $ends] }
    to-partition {
      dict set register_groups to-partition-launch $starts
      dict set register_groups to-partition-capture $ends
    }
    from-partition {
      dict set register_groups from-partition-launch $starts
      dict set register_groups from-partition-capture $ends
    }
    default { dict set register_groups $group [concat $starts $ends] }
  }
}
dict set register_groups all [dict keys $clock_arrival]

# Find each partition's own reference
# Sign-off of the partition counts its budgets from the mean over its registers, reorder macros left out.
set partition_reference {}
foreach instance $partitions {
  set registers {}
  dict for {register values} $clock_arrival {
    if {[string match $instance/* $register] && ![string match fake* [lindex $values 2]]} {
      lappend registers $register
    }
  }
  dict set register_groups $instance $registers
}

# Report the clock arrival of each register group
dict for {name registers} $register_groups {
  set times {}
  foreach register $registers {
    lassign [dict get $clock_arrival $register] clock time
    dict lappend times $clock $time
  }
  if {![dict size $times]} {
    puts "$label: clock $name core_clk 0 none none none"
  }
  dict for {clock values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s: clock %s %s %d %.1f %.1f %.1f" $label $name $clock [llength $values] \
            [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    if {$name in $partitions} {
      dict set partition_reference $name $mean
    }
  }
}

# Read the partition budgets from its own constraints in this mode
# The file is run in a bare interpreter in which each constraint command only records its values.
set port_directions {}
foreach pin [get_pins u_channel_0/*] {
  dict set port_directions [get_property $pin lib_pin_name] [get_property $pin direction]
}

set reader [interp create -safe]
interp eval $reader [list set ::SIGNOFF_MODE $mode]
interp eval $reader [list set ::port_directions $port_directions]
interp eval $reader {
  set budgets {}
  proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    return [expr {$index < 0 ? "" : [lindex $arguments $index+1]}]
  }
  proc get_ports {patterns} {
    set found {}
    foreach pattern $patterns {
      set pattern [string map {[ \\[ ] \\]} $pattern]
      lappend found {*}[dict keys $::port_directions $pattern]
    }
    return $found
  }
  proc all_inputs {} { dict keys [dict filter $::port_directions value input] }
  proc all_outputs {} { dict keys [dict filter $::port_directions value output] }
  proc remove_from_collection {from remove} { lmap port $from { if {$port in $remove} continue; set port } }
  proc set_clock_uncertainty {args} {
    if {[option $args -setup] ne ""} { set ::uncertainty [option $args -setup] }
  }
  proc at_mean_arrival {clock} { list -clock $clock }
  proc record_budget {arguments} {
    set budget [option $arguments -max]
    if {$budget ne ""} {
      foreach port [lindex $arguments end] { dict set ::budgets $port $budget }
    }
  }
  proc set_input_delay {args} { record_budget $args }
  proc set_output_delay {args} { record_budget $args }
  foreach command {source create_clock get_clocks get_lib_cells get_cells get_pins set_timing_derate set_case_analysis set_driving_cell set_load} {
    proc $command {args} {}
  }
}
set file [open $::env(FLAT_CHANNEL_SDC)]
interp eval $reader [read $file]
close $file
set budgets [interp eval $reader {set budgets}]
set uncertainty [interp eval $reader {set uncertainty}]
interp delete $reader
set period [sta::time_sta_ui [[lindex [get_clocks core_clk] 0] period]]
progress "partition budgets of [dict size $budgets] ports read from $::env(FLAT_CHANNEL_SDC)"

# Take a pin's latest arrival or worst setup slack, rise then fall
proc pin_times {pin side} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin ${side}_max_$edge]
    lappend times [expr {[string is double -strict $value] && abs($value) < 1e30 ? $value : ""}]
  }
  return $times
}

# Name the partition pin groups
set budget_groups {
  tsv_lane tsv_lane* scan_in scan_in* scan_en scan_en cmd cmd_* cfg_rl cfg_rl* cfg_sid_latency cfg_sid_latency*
  map_value map_value* map_valid map_valid map_sel map_sel rst_n rst_n
  burst_open burst_open* phy phy_* busy busy* burst_dropped burst_dropped* rec rec_* scan_out scan_out*
}
foreach {group pattern} $budget_groups {
  set pin_count($group) 0
  set timed($group) 0
}

# Split the path at each partition pin
# Input pins: the top's part is the latest arrival at the partition's first cells, the partition's part is what
# those cells need up to their capture registers. Output pins: the partition's part is the latest arrival at its
# driver, the top's part is what the top's cells need from there. The wire between the halves is the top's.
# Both parts count from the partition's reference and add up with the setup uncertainty to period less slack.
sta::find_requireds
foreach instance $partitions {
  set partition_mean [dict get $partition_reference $instance]
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    if {![dict exists $budgets $port]} continue
    set group ""
    foreach {name pattern} $budget_groups {
      if {[string match $pattern $port]} {
        set group $name
        break
      }
    }
    if {$group eq ""} {
      puts "$label: FAIL, partition pin $port is in no budget group"
      exit 1
    }
    set direction($group) [get_property $pin direction]
    incr pin_count($group)

    # Pair the pins that give the arrival with the pins whose slack gives the required time
    set inside {}
    set outside {}
    set cells [[$pin net] connected_pin_iterator]
    while {[$cells has_next]} {
      set cell_pin [$cells next]
      if {![$cell_pin is_leaf]} continue
      set cell_direction [get_property $cell_pin direction]
      if {[string match $instance/* [get_full_name $cell_pin]]} {
        lappend inside $cell_pin $cell_direction
      } else {
        lappend outside $cell_pin $cell_direction
      }
    }
    $cells finish
    set pairs {}
    if {$direction($group) eq "input"} {
      foreach {load load_direction} $inside {
        lappend pairs $load [list $load]
      }
    } else {
      set loads {}
      foreach {load load_direction} $outside {
        if {$load_direction eq "input"} { lappend loads $load }
      }
      foreach {driver driver_direction} $inside {
        if {$driver_direction eq "output"} { lappend pairs $driver $loads }
      }
    }

    set arrival ""
    set required ""
    foreach {source loads} $pairs {
      foreach source_arrival [pin_times $source arrival] edge {0 1} {
        if {$source_arrival eq ""} continue
        if {$arrival eq "" || $source_arrival > $arrival} { set arrival $source_arrival }
        foreach load $loads {
          set slack [lindex [pin_times $load slack] $edge]
          if {$slack ne "" && ($required eq "" || $source_arrival + $slack < $required)} {
            set required [expr {$source_arrival + $slack}]
          }
        }
      }
    }
    if {$arrival eq "" || $required eq ""} continue

    set launch [expr {$arrival - $partition_mean}]
    set capture [expr {$period - $uncertainty - ($required - $partition_mean)}]
    if {$direction($group) eq "input"} {
      set used $launch
      set partition_part $capture
    } else {
      set used $capture
      set partition_part $launch
    }
    set budget [dict get $budgets $port]
    set total [expr {$launch + $capture + $uncertainty}]
    incr timed($group)

    # Name each pin within 10 ps of its budget, for the top ECO
    if {$budget - $used < 10.0} {
      puts [format "%s: near budget %s/%s %.1f %.1f" $label $instance $port $used $budget]
    }
    if {![info exists margin($group)] || $budget - $used < $margin($group)} {
      set margin($group) [expr {$budget - $used}]
      set worst($group) [list $used $budget $instance/$port]
    }
    if {![info exists inside_part($group)] || $partition_part > $inside_part($group)} {
      set inside_part($group) $partition_part
    }
    if {![info exists sum($group)] || $total > $sum($group)} {
      set sum($group) $total
    }
  }
}

# Report the top's part of each partition budget and the sum across the boundary
foreach {group pattern} $budget_groups {
  if {!$timed($group)} {
    puts "$label: budget $group 0/$pin_count($group) none"
    continue
  }
  lassign $worst($group) used budget worst_pin
  puts [format "%s: budget %s %s %d/%d %.1f %.1f %.1f %.1f %.1f %.1f %s" $label $group $direction($group) \
          $timed($group) $pin_count($group) $used $budget $inside_part($group) $uncertainty $sum($group) $period $worst_pin]
}

puts "$label: finished after [expr {[clock seconds] - $started}] s"
