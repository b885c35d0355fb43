# Top timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]

# Time the routed layout on its extracted parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair the few misses
# Setup is repaired to 20 ps, which only the port paths and a few log paths lack, and hold to 3 ps.
global_route -start_incremental
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 3

# Trim the hold buffers of the issue inputs
# The tree step buffers these inputs for hold on placement estimates, and routing then adds delay of its
# own, so the inputs end with more hold slack at FF than the margin asks. Every 1 ps of hold at FF costs
# about 2.5 ps of setup at SS. Hold buffers next to the port are removed, or the last one made smaller, while
# the input's worst hold slack at FF stays above the floor below. This session times one extraction at both
# corners and judges a removal before its nets are routed again, and with a floor of 8 ps sign-off read 10 ps
# less on cmd_sid[12] (-1.8 ps).
# Flat timing reads the issue and fuse captures 16 to 20 ps less hold than this timing does, because its port
# reference, a partition register, is derated early through the partition's tree. A floor of 26 ps here leaves
# flat timing the +5 ps margin.
proc min_arrival {pin} {
  set arrival 1e9
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {$value ne "" && $value < $arrival} {
      set arrival $value
    }
  }
  return $arrival
}

proc port_hold_slack {port} {
  set paths [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [[lindex $loads 0] getInst]
}

set hold_floor 26.0
set small_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set removed 0
set resized 0
set trimmed_nets {}
foreach port [get_ports {cmd_valid* cmd_sid*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {1} {
    set slack [port_hold_slack $port]
    set inst [single_load $net]
    if {$slack eq "" || $inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }

    # Pass the port buffer
    if {![string match hold* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      continue
    }
    set name [$inst getName]
    set delay [expr {[min_arrival [get_pins $name/Y]] - [min_arrival [get_pins $name/A]]}]
    if {$slack - $delay >= $hold_floor} {
      set next [[$inst findITerm Y] getNet]
      lappend trimmed_nets [$net getName] [$next getName]
      remove_buffers $name
      incr removed
      if {[$block findNet [$net getName]] eq "NULL"} {
        set net [$block findNet [$next getName]]
      }
      continue
    }
    # Try the smaller buffer once, and keep it only if the floor holds
    set master [$inst getMaster]
    if {$master ne $small_buffer} {
      $inst swapMaster $small_buffer
      if {[port_hold_slack $port] < $hold_floor} {
        $inst swapMaster $master
      } else {
        incr resized
      }
    }
    break
  }
}
puts "eco: $removed hold buffers removed and $resized made smaller on the issue inputs"

# Delay the issue and fuse captures under the floor
# Each capture flop below the floor gets a buffer in front of its D pin, at most two, and a buffer that
# leaves it less than 20 ps of setup at SS is taken out again, since flat timing reads up to 7 ps less setup there.
proc capture_hold_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

proc capture_setup_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

set captures [dict create]
foreach port [get_ports {cmd_valid* cmd_sid* fuse_*}] {
  foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $hold_floor} {
      dict set captures [get_full_name [get_property $path endpoint]] 1
    }
  }
}

set inserted 0
foreach pin_name [lsort [dict keys $captures]] {
  for {set round 0} {$round < 2} {incr round} {
    set before_hold [capture_hold_slack [get_pins $pin_name]]
    if {$before_hold >= $hold_floor} break
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
                  -buffer_name eco_hold -net_name eco_hold]
    if {[catch {$buffer getName} buffer_name]} {
      set buffer_name [get_full_name $buffer]
    }
    set hold [capture_hold_slack [get_pins $pin_name]]
    set setup [capture_setup_slack [get_pins $pin_name]]
    if {$setup < 20.0} {
      remove_buffers $buffer_name
      lappend trimmed_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
      puts [format "eco: %s kept at hold %.1f ps, a buffer would leave setup %.1f ps" $pin_name $before_hold $setup]
      break
    }
    incr inserted
    puts [format "eco: %s hold %.1f -> %.1f ps, setup %.1f ps" $pin_name $before_hold $hold $setup]
  }
}
puts "eco: $inserted hold buffers put in front of [dict size $captures] issue and fuse captures"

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
foreach name $trimmed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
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
