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
set reference [at_mean_arrival core_clk]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Set the floors in terms of flat timing
# The port budgets count from a reference register near the mean clock arrival. This session takes it among the
# top's own registers, chosen before the parasitics are read, while flat timing takes it over the whole block with
# the partitions' registers, so the two read the issue and fuse captures up to 20 ps apart in hold, and by a
# different amount in setup. Flat timing of this layout before the ECO gives its reference's early arrival at FF
# and late arrival at SS, and their gaps to this session's reference turn the flat margins into local floors.
proc flat_reference {corner} {
  set log $::env(ECO_FLAT_DIR)/func_$corner.log
  if {![file exists $log]} {
    puts "eco: FAIL, no flat timing log $log"
    exit 1
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line "^flat func $corner: reference core_clk \\S+ \\S+ \\S+ (\\S+) (\\S+)\$" $text -> early late]} {
    puts "eco: FAIL, no reference line in $log"
    exit 1
  }
  return [list $early $late]
}

if {[lindex $reference end-1] ne "-reference_pin"} {
  puts "eco: FAIL, the constraints took no reference pin for core_clk"
  exit 1
}
set reference_pin [lindex $reference end]
lassign [flat_reference FF] flat_early
lassign [flat_reference SS] - flat_late
set local_early [get_property $reference_pin arrival_min_rise]
set local_late [get_property $reference_pin arrival_max_rise]
set hold_offset [expr {$flat_early - $local_early}]
set setup_offset [expr {$local_late - $flat_late}]

# Keep the flat margins of +5 ps hold and +10 ps setup with 1.5 ps and 6 ps to spare
# The floors are judged on the base run's extraction before the buffers are placed and routed, and flat timing after
# the ECO read the captures up to 1 ps less hold and 5 ps less setup than they foresaw.
set hold_floor [expr {6.5 - $hold_offset}]
set capture_setup_floor [expr {16.0 - $setup_offset}]
puts [format "eco: reference %s, early %.1f ps at FF and late %.1f ps at SS, flat %.1f and %.1f ps" \
        [get_full_name $reference_pin] $local_early $local_late $flat_early $flat_late]
puts [format "eco: hold floor %.1f ps, capture setup floor %.1f ps" $hold_floor $capture_setup_floor]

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
# the input's worst hold slack at FF stays above the hold floor.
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
# Each capture flop below the floor gets up to two rounds of the search below.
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

# Find the driver that serves a capture's D pin alone, if it is a top logic cell
proc own_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] != 1 || [llength $drivers] != 1} {
    return NULL
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $drivers]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    return NULL
  }
  return $inst
}

# Masters of the driver's size in each threshold voltage
proc threshold_masters {inst} {
  set name [[$inst getMaster] getName]
  set stem [string range $name 0 [string last _ $name]]
  set masters {}
  foreach threshold {R L SL} {
    set master [[ord::get_db] findMaster $stem$threshold]
    if {$master ne "NULL"} {
      lappend masters $master
    }
  }
  return $masters
}

# Search the buffer and the driver's threshold voltage together
# A buffer adds about 7 to 12 ps of hold at FF for 12 to 20 ps of setup at SS, too coarse for a capture whose window
# is narrow. A faster driver ahead of the buffer gives part of the setup back, so each choice of buffer, none
# included, is tried with the driver in each threshold voltage. The choice that meets both floors with the most hold
# is kept, and where none meets both, the one whose worse shortfall is smallest, the unchanged capture included.
set inserted 0
set swapped 0
foreach pin_name [lsort [dict keys $captures]] {
  for {set round 0} {$round < 2} {incr round} {
    set before_hold [capture_hold_slack [get_pins $pin_name]]
    set before_setup [capture_setup_slack [get_pins $pin_name]]
    if {$before_hold >= $hold_floor} break
    set driver [own_driver $pin_name]
    set driver_masters [expr {$driver eq "NULL" ? {NULL} : [threshold_masters $driver]}]
    set original [expr {$driver eq "NULL" ? "NULL" : [$driver getMaster]}]
    set best [list [expr {min($before_hold - $hold_floor, $before_setup - $capture_setup_floor)}] 0 "" $original $before_hold $before_setup]
    foreach master $driver_masters {
      if {$master ne "NULL"} {
        $driver swapMaster $master
      }
      foreach cell {"" BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
        if {$cell ne ""} {
          set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
                        -buffer_name eco_hold -net_name eco_hold]
          if {[catch {$buffer getName} buffer_name]} {
            set buffer_name [get_full_name $buffer]
          }
        }
        set hold [capture_hold_slack [get_pins $pin_name]]
        set setup [capture_setup_slack [get_pins $pin_name]]
        set shortfall [expr {min($hold - $hold_floor, $setup - $capture_setup_floor)}]
        set meets [expr {$shortfall >= 0}]
        lassign $best best_shortfall best_meets - - best_hold
        if {($meets && (!$best_meets || $hold > $best_hold)) || (!$meets && !$best_meets && $shortfall > $best_shortfall)} {
          set best [list $shortfall $meets $cell $master $hold $setup]
        }
        if {$cell ne ""} {
          remove_buffers $buffer_name
          lappend trimmed_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
        }
      }
    }
    if {$driver ne "NULL"} {
      $driver swapMaster $original
    }

    # Apply the best choice
    lassign $best shortfall meets cell master hold setup
    if {$cell eq "" && $master eq $original} {
      puts [format "eco: %s kept at hold %.1f ps and setup %.1f ps, no buffer or driver does better" $pin_name $before_hold $before_setup]
      break
    }
    if {$master ne $original} {
      $driver swapMaster $master
      incr swapped
    }
    set text "driver [expr {$master eq "NULL" ? "-" : [$master getName]}]"
    if {$cell ne ""} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -buffer_name eco_hold -net_name eco_hold
      incr inserted
      set text "$text, buffer $cell"
    }
    puts [format "eco: %s hold %.1f -> %.1f ps, setup %.1f -> %.1f ps with %s%s" $pin_name $before_hold $hold \
            $before_setup $setup $text [expr {$meets ? "" : ", short of a floor"}]]
    if {$cell eq ""} break
  }
}
puts "eco: $inserted hold buffers put in front of [dict size $captures] issue and fuse captures, $swapped drivers swapped"

# Strengthen the top's cells on the paths of partition pins near their budget
# Top timing alone does not see the partition budgets, and a weak cell on a long wire can take the top's part of a
# pin over its budget at SS. Flat timing of this layout names every pin within 10 ps of its budget. Each top cell on
# the worst path through such a pin, hold buffers left alone, takes the equivalent cell of its own threshold voltage
# that gives the path the most setup slack at SS, until the top's part is 8 ps under the budget. A swap that leaves
# the path's capture less than 10 ps of hold at FF is undone.
proc through_slack {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set near_budget {}
set channel [open $::env(ECO_FLAT_DIR)/func_SS.log]
foreach line [split [read $channel] \n] {
  if {[regexp {^flat func SS: near budget (\S+) (\S+) (\S+)$} $line -> pin_name used budget]} {
    lappend near_budget $pin_name [expr {$used - ($budget - 8.0)}]
  }
}
close $channel

set dont_use_patterns $::env(DONT_USE_CELLS)
set strengthened 0
foreach {pin_name needed} $near_budget {
  set pin [get_pins $pin_name]
  set start_slack [through_slack $pin max slow]
  set paths [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
  set drivers {}
  foreach point [get_property [lindex $paths 0] points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $point_pin]]]
    if {$inst eq "NULL" || [string match hold* [$inst getName]]} continue
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    lappend drivers $inst
  }
  puts [format "eco: %s needs %.1f ps, %d top cells on its worst path" $pin_name $needed [llength $drivers]]
  foreach inst $drivers {
    if {[through_slack $pin max slow] - $start_slack >= $needed} break
    set master [$inst getMaster]
    set threshold [string index [$master getName] end]
    set best_master $master
    set best_slack [through_slack $pin max slow]
    set before_slack $best_slack
    foreach lib_cell [sta::find_equiv_cells [lindex [get_lib_cells */[$master getName]] 0]] {
      set name [get_name $lib_cell]
      set skip [expr {[string index $name end] ne $threshold}]
      foreach pattern $dont_use_patterns {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      set candidate [[ord::get_db] findMaster $name]
      if {$skip || $candidate eq "NULL" || $candidate eq $master} continue
      $inst swapMaster $candidate
      set slack [through_slack $pin max slow]
      if {$slack > $best_slack && [through_slack $pin min fast] >= 10.0} {
        set best_slack $slack
        set best_master $candidate
      }
    }
    $inst swapMaster $best_master
    if {$best_master ne $master && $best_slack >= $before_slack + 1.0} {
      incr strengthened
      puts [format "eco: %s: %s -> %s, setup %.1f -> %.1f ps" [$inst getName] [$master getName] [$best_master getName] \
              $before_slack $best_slack]
    } else {
      $inst swapMaster $master
    }
  }
}
puts "eco: $strengthened cells strengthened on the paths of [expr {[llength $near_budget] / 2}] partition pins near their budget"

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
