# Partition scan-input ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]

# Time the routed layout in the step's mode
# The setup step times func at SS, and the hold step shift at FF, where each scan input has its smallest window.
set step $::env(ECO_STEP)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) [expr {$step eq "setup" ? "func" : "shift"}]
source $::env(CHANNEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]

proc port_slack {port delay corner} {
  set paths [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

# Find the port buffer of each scan input
proc port_buffer {block port} {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A port buffer made slower adds hold at FF in small steps
# On the first routed partition of release 1.2, HB1xp67 in place of BUFx2 added about 1.1 ps of shift hold at FF
# and cost about 3.6 ps of func setup at SS, against 10 ps of hold and 24 ps of setup for the next step up.
set slow_buffer [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set allowed_file $::env(RESULTS_DIR)/eco_scan_allowed.txt
set faster_file $::env(RESULTS_DIR)/eco_scan_faster.txt

# A port buffer under the setup floor can take the LVT cell of its size instead
# The swap keeps the footprint, so the cell stays where it is.
proc fast_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {![string match BUF*_ASAP7_75t_R $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster [string range $name 0 end-1]L]
}

# List the inputs whose setup allows the slower buffer, and those that need a faster one
# Each slowed input keeps at least 20 ps of func setup at SS, above the partition's margin of 10 ps. Sign-off's
# extraction gave up to 6 ps less setup on a scan input than this step's, so an input under the same 20 ps takes the
# LVT buffer where that gains setup.
if {$step eq "setup"} {
  set allowed {}
  set faster {}
  foreach port [get_ports {scan_in[*]}] {
    set inst [port_buffer $block $port]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set before [port_slack $port max slow]
    set master [$inst getMaster]
    if {$before < 20.0} {
      set fast [fast_buffer $inst]
      if {$fast eq "NULL"} continue
      $inst swapMaster $fast
      set after [port_slack $port max slow]
      $inst swapMaster $master
      puts [format "eco: %s setup %.1f ps, %.1f ps with %s" [get_full_name $port] $before $after [$fast getName]]
      if {$after > $before} {
        lappend faster [$inst getName]
      }
      continue
    }
    $inst swapMaster $slow_buffer
    set after [port_slack $port max slow]
    $inst swapMaster $master
    puts [format "eco: %s setup %.1f ps, %.1f ps with %s" [get_full_name $port] $before $after [$slow_buffer getName]]
    if {$after >= 20.0} {
      lappend allowed [$inst getName]
    }
  }
  set channel [open $allowed_file w]
  puts $channel [join $allowed \n]
  close $channel
  set channel [open $faster_file w]
  puts $channel [join $faster \n]
  close $channel
  puts "eco: [llength $allowed] scan input buffers may be slowed, [llength $faster] may be made faster"
  exit
}

# Slow the port buffers of the inputs under the hold floor
# The floor of 8 ps leaves room for sign-off's extraction above the +5 ps margin.
set channel [open $allowed_file]
set allowed [split [string trim [read $channel]] \n]
close $channel
set channel [open $faster_file]
set faster [split [string trim [read $channel]] \n]
close $channel
puts [format "eco: before, shift hold %.1f ps" [worst_slack -min -corner fast]]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
set swapped 0
foreach port [get_ports {scan_in[*]}] {
  set inst [port_buffer $block $port]
  if {$inst eq "" || [$inst getName] ni $allowed} continue
  set hold [port_slack $port min fast]
  if {$hold >= 8.0} continue
  set master [$inst getMaster]
  $inst swapMaster $slow_buffer
  set after [port_slack $port min fast]
  if {$after <= $hold} {
    $inst swapMaster $master
    continue
  }
  incr swapped
  puts [format "eco: %s shift hold %.1f -> %.1f ps" [get_full_name $port] $hold $after]
}
puts "eco: $swapped scan input buffers slowed"

# Speed up the port buffers of the inputs under the setup floor where shift hold stays above its floor
set swapped 0
foreach port [get_ports {scan_in[*]}] {
  set inst [port_buffer $block $port]
  if {$inst eq "" || [$inst getName] ni $faster} continue
  set hold [port_slack $port min fast]
  set master [$inst getMaster]
  $inst swapMaster [fast_buffer $inst]
  set after [port_slack $port min fast]
  if {$after < 8.0} {
    $inst swapMaster $master
    puts [format "eco: %s kept, shift hold %.1f ps would fall to %.1f ps" [get_full_name $port] $hold $after]
    continue
  }
  incr swapped
  puts [format "eco: %s made faster, shift hold %.1f -> %.1f ps" [get_full_name $port] $hold $after]
}
puts "eco: $swapped scan input buffers made faster"

detailed_placement
check_placement -verbose

# Take the wires off every net whose cells changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# A missing wire reads as NULL or as a zero handle, depending on the build.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![string match "_0000000000000000_*" $wire]} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_connect
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
