# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Floorplan sizes in um
set column_width 34.0
set band_height 24.0
set channel_width 4.0
set row_halo $::env(MACRO_ROWS_HALO_X)

# Partition origins sit on a 0.432 um grid in x (sites, M1, M3 and M5 tracks) and a 2.16 um grid in y
# (rows and M4 tracks), so that the partition's own pins and rows line up with the top's.
set grid_x 0.432
set grid_y 2.16

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the partitions and the log macros
set partitions {}
set log_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] eq "rdp_channel"} {
    lappend partitions $inst
  } elseif {[$master getName] eq "fakeram_256x64"} {
    lappend log_macros $inst
  }
}
set partitions [lsort -command {apply {{a b} {
  regexp {(\d+)\D*$} [$a getName] -> index_a
  regexp {(\d+)\D*$} [$b getName] -> index_b
  expr {$index_a - $index_b}
}}} $partitions]
set log_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $log_macros]
if {[llength $partitions] != 4 || [llength $log_macros] != 2} {
  utl::error FLW 901 "expected 4 partitions and 2 log macros, found [llength $partitions] and [llength $log_macros]"
}
puts "Partitions: [lmap inst $partitions {$inst getName}]"
puts "Log macros: [lmap inst $log_macros {$inst getName}]"

# Place the partitions
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set partition_left [snap_up [expr {$core_left + $column_width + $row_halo}] $grid_x]
set partition_pitch [snap_up [expr {$partition_width + $channel_width}] $grid_x]
set partition_bottom [snap_up [expr {$core_bottom + $band_height}] $grid_y]
set partition_top [expr {$partition_bottom + $partition_height}]
set partition_right [expr {$partition_left + 3 * $partition_pitch + $partition_width}]
if {$partition_right > $core_right || $partition_top > $core_top - 2.0} {
  utl::error FLW 902 "partitions of $partition_width x $partition_height um do not fit the core"
}
puts [format "Partition %.3f x %.3f um, pitch %.3f um, channel %.3f um, from y %.3f to %.3f" \
  $partition_width $partition_height $partition_pitch [expr {$partition_pitch - $partition_width}] \
  $partition_bottom $partition_top]

set index 0
foreach inst $partitions {
  set x [expr {$partition_left + $index * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Keep cells out of the channels
# The row halo already clears most of each channel, but rows can remain where a channel is wider than
# twice the halo, and repair buffers must never land between two partitions.
set blocked [list \
  [list [expr {$partition_left - $row_halo}] $partition_left] \
  [list $partition_right [expr {min($core_right, $partition_right + $row_halo)}]]]
for {set index 0} {$index < 3} {incr index} {
  set left [expr {$partition_left + $index * $partition_pitch + $partition_width}]
  lappend blocked [list $left [expr {$left + $partition_pitch - $partition_width}]]
}
foreach span $blocked {
  lassign $span left right
  if {$right - $left < 0.01} {
    continue
  }
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($partition_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($partition_top * $dbu)}]
}

# Place the log macros
# Both stand flush with the west core edge and face east (MY), stacked down from the partition top, so
# that the APB pins below them reach the column logic and the rows beside them stay over 14 um long.
set log_master [[lindex $log_macros 0] getMaster]
set log_width [microns [$log_master getWidth]]
set log_height [microns [$log_master getHeight]]
set log_gap 2.16
set log_bottom $partition_top
foreach inst $log_macros {
  set log_bottom [expr {$log_bottom - $log_height}]
  place_macro -macro_name [$inst getName] -location [list $core_left $log_bottom] -orientation MY
  $inst setPlacementStatus FIRM
  set log_bottom [expr {$log_bottom - $log_gap}]
}
set log_bottom [expr {$log_bottom + $log_gap}]
puts [format "Log macros from y %.3f to %.3f, rows beside them %.3f um" \
  $log_bottom $partition_top [expr {$column_width - $log_width}]]

# Die pins
proc pin_position {iterm} {
  set box [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $layer]
}

proc place_pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Place each north or south port straight across from the partition pin it feeds or reads.
# Partition c serves pseudo-channels 2c and 2c+1, so top bit c*width+bit meets partition bit bit.
proc place_over_partitions {partitions buses edge_y} {
  set count 0
  set index 0
  foreach inst $partitions {
    foreach bus $buses {
      set iterms {}
      foreach iterm [$inst getITerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [[$iterm getMTerm] getName] -> bit]} {
          lappend iterms [list $bit $iterm]
        }
      }
      set width [llength $iterms]
      foreach entry $iterms {
        lassign $entry bit iterm
        lassign [pin_position $iterm] x layer
        place_pin_at "${bus}\[[expr {$index * $width + $bit}]\]" $layer $x $edge_y
        incr count
      }
    }
    incr index
  }
  return $count
}

set south_buses {phy_valid phy_data phy_poison phy_severity phy_parity_error phy_missing cmd_valid cmd_sid}
set north_count [place_over_partitions $partitions tsv_lane $die_height]
set south_count [place_over_partitions $partitions $south_buses 0.0]
puts "Placed $north_count north and $south_count south pins over the partitions"

# Place cmd_ready on M7 beside the cmd_valid of its pseudo-channel, clear of the partitions' M3 and M5 pins
set m7_pitch 0.064
for {set pc 0} {$pc < 8} {incr pc} {
  set valid_box [[[$block findBTerm "cmd_valid\[$pc\]"] getBPins] getBBox]
  set x [expr {[microns [expr {([$valid_box xMin] + [$valid_box xMax]) / 2}]] + 4 * $m7_pitch}]
  place_pin_at "cmd_ready\[$pc\]" M7 $x 0.0
}

# Place the clock and reset in the channel at the middle of the south edge
set middle [expr {$partition_left + 2 * $partition_pitch - ($partition_pitch - $partition_width) / 2}]
place_pin_at core_clk M5 [expr {$middle - 0.48}] 0.0
place_pin_at core_rst_n M5 [expr {$middle + 0.48}] 0.0

# Place a list of ports up or down an east or west edge
proc place_along_edge {names layer x y step} {
  foreach name $names {
    place_pin_at $name $layer $x $y
    set y [expr {$y + $step}]
  }
  return $y
}

proc bus_bits {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "${bus}\[$bit\]"
  }
  return $names
}

# Place APB, interrupt and scan ports on the west edge, below the log macros
set west_ports [concat \
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite \
  [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] \
  apb_pready apb_pslverr irq_error \
  scan_mode scan_en [bus_bits scan_in 37] [bus_bits scan_out 37]]
set west_step 0.192
set west_start [expr {$partition_bottom + 1.0}]
set west_end [place_along_edge $west_ports M4 0.0 $west_start $west_step]
if {$west_end > $log_bottom} {
  utl::error FLW 903 "west pins reach y $west_end, above the log macros at $log_bottom"
}

# Place the repair-map load on the east edge, centred on the band
set east_ports [concat fuse_request fuse_valid [bus_bits fuse_addr 3] [bus_bits fuse_map 54]]
set east_step 0.192
set east_start [expr {($core_bottom + $partition_bottom) / 2 - [llength $east_ports] * $east_step / 2}]
place_along_edge $east_ports M4 $die_width $east_start $east_step

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 904 "[llength $unplaced] ports are not placed, such as [lrange $unplaced 0 4]"
}
puts "Top floorplan done: [llength [$block getBTerms]] ports placed"
