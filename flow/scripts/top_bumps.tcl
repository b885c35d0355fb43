# Bump positions of the top

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

# Bumps of each rail stand 40 um apart, and the two rails are staggered by half that.
# Each bump feeds its strap at three points under its 16 um pad, at its centre and 6 um to either side.
set bump_pitch 40.0
set pad_points {-6.0 0.0 6.0}

# Find the M9 straps of each rail
proc strap_centres {block net} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

# Write the points
set out [open $::env(BUMPS_FILE) w]
puts $out "# Supply bumps of rdp_top on its M9 straps, as points \[layer, x, y\] in um"
puts $out "\[power.sources\]"
set rows [expr {int((($top - $bottom) - 12.0 + $bump_pitch / 2) / $bump_pitch)}]
set first_row [expr {$bottom + (($top - $bottom) - (2 * $rows - 1) * $bump_pitch / 2) / 2}]
foreach net {VDD VSS} shift {0 1} {
  set straps [strap_centres $block $net]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$first_row + ($row + $shift / 2.0) * $bump_pitch}]
    set index [expr {($row + $shift) % 2}]
    for {} {$index < [llength $straps]} {incr index 2} {
      set x [lindex $straps $index]
      foreach offset $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts $out "$net = \[\n  [join $points ",\n  "],\n\]"
  puts "bumps: $net has [expr {[llength $points] / 3}] bumps on [llength $straps] straps"
}
close $out
puts "bumps: wrote $::env(BUMPS_FILE)"
