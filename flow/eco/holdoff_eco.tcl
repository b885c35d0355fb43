# Hold-off functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Time the released layout in mode func on its own parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLDOFF_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  puts [format "holdoff eco: before, %s setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Strips beside the partition clock feeds and the spaced clock nets, blocked while the ECO routes
source $::env(HOLDOFF_KEEPOUT)
# Take the fillers out and open incremental global routing
remove_fillers
global_route -start_incremental

# Note every cell's master, place and status
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Note where each scan flop's scan input comes from, through any buffers
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc scan_sources {} {
  set sources [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    set net [$iterm getNet]
    dict set sources [$inst getName] [expr {$net eq "NULL" ? "" : [scan_source $net]}]
  }
  return $sources
}
set scan_before [scan_sources]

# Read the patch
source $::env(HOLDOFF_PATCH)
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "holdoff eco: no cell $name in the database"
  }
  return $inst
}

# Give a patch reference its net, with a new net on an open register output
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
    }
    port {
      set net [[$block findBTerm $first] getNet]
    }
    pin {
      set iterm [[find_inst $first] findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "holdoff_q[$iterm getId]"]
        $iterm connect $net
      }
    }
    default {
      error "holdoff eco: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "holdoff eco: reference $reference has no net"
  }
  return $net
}

# Create the patch nets and cells
foreach name $holdoff_nets {
  odb::dbNet_create $block $name
}
set added [dict create]
set added_types [dict create]
foreach entry $holdoff_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "holdoff eco: no master $master_name"
  }
  dict set added $name [odb::dbInst_create $block $master $name]
  dict incr added_types $master_name
}

# Wire the patch, clocks aside
set clock_pins {}
foreach entry $holdoff_pins {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  if {[lindex $reference 0] eq "clock"} {
    lappend clock_pins $iterm
    continue
  }
  set net [patch_net $reference]
  $iterm connect $net
  touch $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Move the changed register inputs and output buffers onto the new cones
# Each changed output keeps the buffer that drives it, and only the buffer's input moves.
set candidates {}
set ends $holdoff_ends
foreach entry $holdoff_port_ends {
  lassign $entry port reference
  set driver [net_driver [[$block findBTerm $port] getNet]]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "holdoff eco: output $port has no buffer"
  }
  lappend ends [list [$driver getName] A $reference]
}
foreach entry $ends {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  touch $old
  touch [$iterm getNet]
  set driver [net_driver $old]
  if {$driver ne ""} {
    lappend candidates [$driver getName]
  }
}
puts "holdoff eco: [dict size $added] cells added, [llength $holdoff_ends] register inputs reconnected,\
  [llength $holdoff_port_ends] outputs driven anew"

# Sweep the logic that now drives nothing
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL)} [$master getName]]}]
}

set removed_types [dict create]
set removed_names {}
while {[llength $candidates] > 0} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL" || ![sweepable $inst]} continue
  set busy 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [has_loads $net]} {
      set busy 1
    }
    lappend inputs $net
  }
  if {$busy} continue
  dict incr removed_types [[$inst getMaster] getName]
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    touch $net
    set driver [net_driver $net]
    if {$driver ne ""} {
      lappend candidates [$driver getName]
    }
  }
}
puts "holdoff eco: [llength $removed_names] cells of the old cones removed"
dict for {master count} $removed_types {
  puts "holdoff eco:   removed $count $master"
}
foreach name $removed_names {
  puts "holdoff eco:   removed cell $name"
}

# Find the nets that carry the same signal through plain buffers
# Hold buffers are passed over, so that a new load never sits behind their delay.
proc same_signal {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]]
          || [string match hold* [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_place {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [center [$object getInst]]
}

# Estimate the place of every new cell from its neighbours
# An input counts its driver, an output every load; places of new neighbours are the estimates of the last pass.
proc estimate_places {added passes} {
  set anchors {}
  dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {![dict exists $added [[$other getInst] getName]]} {
          lappend anchors [pin_place $other]
        }
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $anchors {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set start [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
  set places [dict create]
  dict for {name inst} $added {
    dict set places $name $start
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set next [dict create]
    dict for {name inst} $added {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
          if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set other_name [[$other getInst] getName]
          if {[dict exists $places $other_name]} {
            lappend points [dict get $places $other_name]
          } else {
            lappend points [pin_place $other]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend points [pin_place $bterm]
        }
      }
      if {[llength $points] == 0} {
        dict set next $name [dict get $places $name]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set next $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set places $next
  }
  return $places
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Walk back through plain buffers to the net that they all copy
proc signal_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]] || [string match hold* [$driver getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# Tap each signal where its buffered copies come nearest
proc retap {added places} {
  set moved 0
  dict for {name inst} $added {
    set place [dict get $places $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set best $net
      set best_distance 1e30
      foreach candidate [same_signal [signal_root $net]] {
        foreach other [concat [$candidate getITerms] [$candidate getBTerms]] {
          if {[string match *dbITerm* $other] && [dict exists $added [[$other getInst] getName]]} continue
          set gap [distance $place [pin_place $other]]
          if {$gap < $best_distance} {
            set best_distance $gap
            set best $candidate
          }
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        touch $net
        touch $best
        incr moved
      }
    }
  }
  return $moved
}

# Place the new cells near their connections
set places [estimate_places $added 40]
set retapped [retap $added $places]
set places [estimate_places $added 40]
incr retapped [retap $added $places]
puts "holdoff eco: $retapped inputs moved to nearer buffered copies of their signal"

# Clock each new register from a new leaf beside the leaf of its nearest neighbour
# The new leaf buffer copies that leaf's buffer and hangs on the same parent net, so the register lands at
# about its neighbours' clock arrival, while every existing leaf keeps its load and slew. The bits of one
# register share a leaf, so that its own paths see no skew. Each parent net takes one new leaf at most, so
# that the load it gains, which delays every leaf on it, is one buffer's pin and a short branch: the new
# buffer stands beside the one it copies, and the new leaf net carries the way to the new flops.
proc leaf_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

set groups [dict create]
foreach iterm $clock_pins {
  set name [[$iterm getInst] getName]
  regsub {\\\[[0-9]+\\\][^\[]*$} $name {} stem
  dict lappend groups $stem $iterm
}
set neighbours {}
foreach name $holdoff_clock_neighbours {
  set inst [find_inst $name]
  lappend neighbours [list [center $inst] [[$inst findITerm CLK] getNet]]
}
set leaves [dict create]
set parent_leaves [dict create]
set clock_buffers 0
dict for {stem members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [dict get $places [[$iterm getInst] getName]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set place [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set nearest ""
  set nearest_distance 1e30
  foreach neighbour $neighbours {
    lassign $neighbour where leaf
    set gap [distance $place $where]
    if {$gap < $nearest_distance} {
      set nearest_distance $gap
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "holdoff eco: no clock leaf near the bits of $stem"
  }

  # Add the leaf buffer on the parent of the nearest leaf, one for each parent
  set leaf_buffer [net_driver $nearest]
  if {$leaf_buffer eq ""} {
    error "holdoff eco: clock leaf [$nearest getName] has no driver"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  if {[dict exists $parent_leaves [$parent getName]]} {
    set clock_net [dict get $parent_leaves [$parent getName]]
    foreach iterm $members {
      $iterm connect $clock_net
    }
    dict incr leaves [$clock_net getName] [llength $members]
    puts "holdoff eco: [llength $members] sinks of $stem join [$clock_net getName] on [$parent getName]"
    continue
  }
  set buffer_name "holdoff_clkbuf_$clock_buffers"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  set clock_net [odb::dbNet_create $block "holdoff_clknet_$clock_buffers"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $members {
    $iterm connect $clock_net
  }
  touch $parent
  touch $clock_net
  dict set added $buffer_name $buffer
  dict incr added_types [[$leaf_buffer getMaster] getName]
  dict set places $buffer_name [center $leaf_buffer]
  dict set leaves [$clock_net getName] [llength $members]
  dict set parent_leaves [$parent getName] $clock_net
  puts "holdoff eco: clock leaf [$clock_net getName] of [llength $members] sinks on [$parent getName], beside [$nearest getName]"
  incr clock_buffers
}
# A leaf that takes more counts than one gets the strongest buffer of its copy's flavour, for the slew of its sinks
dict for {parent_name clock_net} $parent_leaves {
  if {[dict get $leaves [$clock_net getName]] <= 8} continue
  set buffer [net_driver $clock_net]
  regsub {^BUFx[0-9]+f?_} [[$buffer getMaster] getName] {BUFx16f_} strong
  set master [$db findMaster $strong]
  if {$master eq "NULL"} {
    error "holdoff eco: no master $strong"
  }
  dict incr added_types [[$buffer getMaster] getName] -1
  $buffer swapMaster $master
  dict incr added_types $strong
  puts "holdoff eco: clock leaf [$clock_net getName] of [dict get $leaves [$clock_net getName]] sinks driven by $strong"
}
puts "holdoff eco: [llength $clock_pins] new flops on $clock_buffers new clock leaves, not stitched into scan"

# Halo round the cells that drive the partition clock feeds, which no new cell may enter
# It reaches two rows above and below and the given distance to either side.
set feed_halos {}
foreach name $holdoff_feed_cells {
  set box [[find_inst $name] getBBox]
  set row [expr {[$box yMax] - [$box yMin]}]
  set reach [expr {round($::env(HOLDOFF_FEED_HALO) * $dbu)}]
  lappend feed_halos [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - 2 * $row}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + 2 * $row}]]
}

proc in_halo {inst} {
  global feed_halos
  set box [$inst getBBox]
  foreach halo $feed_halos {
    lassign $halo x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}

# Legalize the new cells with every other cell locked, outside the feed halos
proc legalize {fresh} {
  global status feed_halos
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![dict exists $fresh [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set blockages {}
  foreach halo $feed_halos {
    lappend blockages [odb::dbBlockage_create $block {*}$halo]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  set inside {}
  dict for {name inst} $fresh {
    if {[in_halo $inst]} {
      lappend inside $name
    }
  }
  if {[llength $inside] > 0} {
    error "holdoff eco: new cells inside a clock feed halo: $inside"
  }
}

set core [$block getCoreArea]
dict for {name inst} $added {
  lassign [dict get $places $name] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalize $added
set displacement 0.0
dict for {name inst} $added {
  set displacement [expr {max($displacement, [distance [dict get $places $name] [center $inst]] / double($dbu))}]
}
puts [format "holdoff eco: new cells placed within %.1f um of their estimates" $displacement]

# Report slack overall and at the patched ends
proc patch_slack {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc report_patch {label pins} {
  foreach corner {slow fast} {
    puts [format "holdoff eco: %s, %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  set setup [patch_slack $pins max]
  set hold [patch_slack $pins min]
  puts [format "holdoff eco: %s, patched ends setup %.1f ps, hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

set patch_ends {}
foreach entry $holdoff_ends {
  lappend patch_ends [get_pins "[lindex $entry 0]/[lindex $entry 1]"]
}
foreach iterm $clock_pins {
  lappend patch_ends [get_pins "[[$iterm getInst] getName]/D"]
}
foreach entry $holdoff_port_ends {
  lappend patch_ends [get_ports [lindex $entry 0]]
}
report_patch "placed, wires estimated" $patch_ends

# Note the cells, to find the nets that a round changes
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc touch_changed {earlier} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $earlier $name] && [dict get $earlier $name] eq [list [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
  }
}

# Repair the patch alone, every other cell and net held
# The patch's nets are those that a new cell drives and the signal nets that gained loads, which repair may
# buffer. Old cells keep their sizes.
proc repair_patch {} {
  global added touched added_types
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver ne "" && [dict exists $added [$driver getName]]} continue
    if {[dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} continue
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set earlier [snapshot]
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_gate_cloning
  foreach object $held {
    $object setDoNotTouch 0
  }

  # Name the repair's own cells and nets after the patch
  set fresh 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $earlier $name]} continue
    $inst rename "holdoff_$name"
    dict set added "holdoff_$name" $inst
    dict incr added_types [[$inst getMaster] getName]
    incr fresh
    puts "holdoff eco:   repair cell holdoff_$name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ![string match holdoff_* [$net getName]]} {
        $net rename "holdoff_[$net getName]"
      }
    }
  }
  set resized 0
  dict for {name inst} $added {
    if {[dict exists $earlier $name] && [lindex [dict get $earlier $name] 0] ne [[$inst getMaster] getName]} {
      puts "holdoff eco:   resized $name from [lindex [dict get $earlier $name] 0] to [[$inst getMaster] getName]"
      incr resized
    }
  }
  puts "holdoff eco: repair added $fresh cells and resized $resized of the patch"
  legalize $added
  touch_changed $earlier
}

# Hold the wiring of every net that the round does not route, apart from wires over the new cells
# The router rips up and reroutes untouched neighbours, clock trunks included, wherever a new wire meets them.
# While it runs, each held net is marked special, and the router keeps the wiring of a special net as it is;
# afterwards the mark goes. A net with a wire on M1 to M4 within the reach of a new cell stays free, so that
# the router can open the way to the cell's pins, unless it is a clock net. Each held net's wire is measured
# before and after, and the stage stops if the router changed one.
proc hold_nets {reach} {
  global touched added
  set block [ord::get_db_block]
  set bin 5000
  set near [dict create]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  dict for {name inst} $added {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
      for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
        dict lappend near "$x,$y" [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set held [dict create]
  set free 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [string match "_0000000000000000_*" $wire]} continue
    set over 0
    set shapes 0
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        incr shapes
        if {$over || [$net getSigType] eq "CLOCK"} continue
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > 4} continue
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin && !$over} {incr x} {
          for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin && !$over} {incr y} {
            if {![dict exists $near "$x,$y"]} continue
            foreach cell [dict get $near "$x,$y"] {
              lassign $cell a1 b1 a2 b2
              if {$x2 > $a1 && $x1 < $a2 && $y2 > $b1 && $y1 < $b2} {
                set over 1
                break
              }
            }
          }
        }
      }
    }
    if {$over} {
      incr free
      continue
    }
    $net setSpecial
    dict set held [$net getName] [list $shapes [$wire getLength]]
  }
  puts "holdoff eco: [dict size $held] untouched nets held, $free left free beside new cells"
  return $held
}

proc release_net {name} {
  [[ord::get_db_block] findNet $name] clearSpecial
}

# Release the held nets and check that each kept its wire
proc release_nets {held} {
  set block [ord::get_db_block]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set changed {}
  dict for {name figures} $held {
    set net [$block findNet $name]
    $net clearSpecial
    set wire [$net getWire]
    set shapes 0
    set length 0
    if {$wire ne "NULL" && ![string match "_0000000000000000_*" $wire]} {
      set walker [odb::dbWirePathItr]
      $walker begin $wire
      while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
          incr shapes
        }
      }
      set length [$wire getLength]
    }
    if {[list $shapes $length] ne $figures} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "holdoff eco: the router changed [llength $changed] held nets: [lrange $changed 0 19]"
  }
  puts "holdoff eco: [dict size $held] held nets released, each with the wire it had"
}

# Route the nets whose pins changed
proc route_changes {round} {
  global touched
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL" && ![string match "_0000000000000000_*" $wire]} {
      odb::dbWire_destroy $wire
    }
  }
  puts "holdoff eco: round $round routes $rerouted nets"
  global_connect
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/holdoff_route_drc_$round.rpt
  set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  set held [hold_nets $::env(HOLDOFF_FREE_REACH)]

  # Block the strips beside held nets
  # The partitions' clock arrival sets the mean arrival from which the interface budgets count, and a new wire
  # beside a feed would load it. The router keeps no non-default spacing to a held net, so the first track
  # beside each spaced clock net, which its rule kept free, is blocked as well.
  set db [ord::get_db]
  set keepout {}
  foreach strip $::holdoff_keepout {
    lassign $strip layer_name axis line start end net_name
    if {![dict exists $held $net_name]} continue
    set layer [[$db getTech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    if {$axis eq "y"} {
      lappend keepout [odb::dbObstruction_create $block $layer $start [expr {$line - $half}] $end [expr {$line + $half}]]
    } else {
      lappend keepout [odb::dbObstruction_create $block $layer [expr {$line - $half}] $start [expr {$line + $half}] $end]
    }
  }
  puts "holdoff eco: round $round blocks [llength $keepout] strips beside held clock nets"

  # Route again once where a pin of an untouched net has no access point
  # The router can stop on such a pin (DRT-1231). The nets that the message names are released, their wires
  # taken off, and the route repeated.
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set extra 0
    foreach word [regexp -all -inline {[^\s]+/[^\s/]+} $message] {
      set slash [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[dict exists $held [$net getName]]} {
        release_net [$net getName]
        dict unset held [$net getName]
      }
      set wire [$net getWire]
      if {$wire ne "NULL" && ![string match "_0000000000000000_*" $wire]} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
      incr extra
    }
    if {$extra == 0} {
      error $message
    }
    puts "holdoff eco: round $round routes again after DRT-1231, with $extra more nets"
    detailed_route {*}$route_args
  }
  release_nets $held
  foreach obstruction $keepout {
    odb::dbObstruction_destroy $obstruction
  }
  # Count the violations, apart from those against the strips, which go with them
  set violations 0
  set against_strips 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set kind ""
    foreach line [split [read $handle] "\n"] {
      if {[string match "*violation type*" $line]} {
        set kind violation
      } elseif {$kind eq "violation" && [string match "*srcs:*" $line]} {
        if {[string match "*obstruction*" $line]} {
          incr against_strips
        } else {
          incr violations
        }
        set kind ""
      }
    }
    close $handle
  }
  puts "holdoff eco: round $round router DRC violations $violations, and $against_strips against the strips"
  set touched [dict create]
  return [list $rerouted $violations]
}

# Time the routed layout on its own extraction
proc extract_routed {round} {
  set spef $::env(RESULTS_DIR)/holdoff_round_$round.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Repair and route in rounds until the patch meets the repair's margins on extracted wires
define_process_corner -ext_model_index 0 X
set rerouted [dict create]
for {set round 1} {1} {incr round} {
  repair_patch
  lassign [route_changes $round] count violations
  dict incr rerouted $round $count
  extract_routed $round
  lassign [report_patch "round $round routed" $patch_ends] setup hold
  if {($setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(HOLD_SLACK_MARGIN)) || $round == 3} break
  global_route -start_incremental
}
check_placement -verbose

# Report the clock slew on the leaves that took new sinks
dict for {leaf count} $leaves {
  set net [$block findNet $leaf]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "holdoff eco: clock leaf %s has %d sinks, worst slew %.1f ps" $leaf [leaf_sinks $net] $worst]
}

# Count moved and resized cells among the old ones
set moved 0
set old_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr old_resized
    puts "holdoff eco:   resized old cell $name"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts "holdoff eco:   moved old cell $name"
  }
}
puts "holdoff eco: $moved old cells moved, $old_resized old cells resized"
puts "holdoff eco: [dict size $added] cells added by the patch and its repair, by type:"
dict for {master count} $added_types {
  puts "holdoff eco:   added $count $master"
}
puts "holdoff eco: nets routed by round: $rerouted, [llength $holdoff_nets] new nets in the patch"
puts "holdoff eco: router DRC violations after the last round $violations"

# Check that the scan chains kept every link
set scan_after [scan_sources]
set broken 0
dict for {name source} $scan_before {
  if {![dict exists $scan_after $name] || [dict get $scan_after $name] ne $source} {
    incr broken
  }
}
puts "holdoff eco: [dict size $scan_after] scan flops, $broken of them fed from another source than before"
if {$broken > 0} {
  error "holdoff eco: the patch broke $broken scan links"
}

puts "holdoff eco: [llength [$block getObstructions]] obstructions left"

# Fill, connect the supplies and write the stage
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "holdoff eco: wrote 6_1_fill.odb and 6_1_fill.sdc"
