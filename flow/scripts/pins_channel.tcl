# Partition pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set ::die_bottom [expr {double([$die yMin]) / $dbu}]
set ::die_top [expr {double([$die yMax]) / $dbu}]
set middle [expr {($die_left + $die_right) / 2}]
set edge_margin 1.0
set clock_gap 1.0

# Track grids of the two pin layers
# The flow sources this file inside a procedure, so the procedures below read these from the global namespace.
set ::pin_tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread pins in order over an edge span, alternating M3 and M5 on their tracks
proc spread {names edge left right} {
  set step [expr {($right - $left) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    lassign [dict get $::pin_tracks $layer] offset pitch width
    set x [expr {$left + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    set y [expr {$edge eq "north" ? $::die_top : $::die_bottom}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.2] -force_to_die_boundary
    incr index
  }
}

# North edge TSV lanes, pseudo-channel 0 west and 1 east
spread [bits tsv_lane 0 277] north [expr {$die_left + $edge_margin}] $middle
spread [bits tsv_lane 278 555] north $middle [expr {$die_right - $edge_margin}]

# South edge, pseudo-channel 0 from the west corner inward
proc channel_pins {q} {
  set names [bits phy_data [expr {256 * $q}] [expr {256 * $q + 255}]]
  lappend names "phy_valid\[$q\]" "phy_poison\[$q\]" {*}[bits phy_severity [expr {2 * $q}] [expr {2 * $q + 1}]]
  lappend names "phy_parity_error\[$q\]" "phy_missing\[$q\]" "busy\[$q\]" "burst_dropped\[$q\]" "rec_valid\[$q\]"
  lappend names {*}[bits rec_data [expr {45 * $q}] [expr {45 * $q + 44}]]
  lappend names "burst_open\[$q\]" "cmd_valid\[$q\]" {*}[bits cmd_sid [expr {2 * $q}] [expr {2 * $q + 1}]]
  lappend names {*}[bits cfg_rl [expr {7 * $q}] [expr {7 * $q + 6}]]
  return $names
}
set west_pins [channel_pins 0]
lappend west_pins map_valid map_sel {*}[bits map_value 0 53] {*}[bits scan_in 0 3] {*}[bits scan_out 0 3]
spread $west_pins south [expr {$die_left + $edge_margin}] [expr {$middle - $clock_gap}]

# South edge, shared pins and pseudo-channel 1 from the clock outward
set east_pins [list rst_n scan_en {*}[bits cfg_sid_latency 0 31] {*}[bits scan_in 4 7] {*}[bits scan_out 4 7]]
lappend east_pins {*}[lreverse [channel_pins 1]]
spread $east_pins south [expr {$middle + $clock_gap}] [expr {$die_right - $edge_margin}]

# Clock at the middle of the south edge
set clock_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $::die_bottom] -pin_size {0.024 0.2} -force_to_die_boundary

# Check that every port got a place
set missing 0
foreach port [$block getBTerms] {
  set shapes [$port getBPins]
  if {![llength $shapes] || [[lindex $shapes 0] getPlacementStatus] eq "NONE"} {
    puts "pins: [$port getName] has no place"
    incr missing
  }
}
if {$missing} {
  error "pins: $missing ports left unplaced"
}
puts "pins: [llength [$block getBTerms]] ports placed"
