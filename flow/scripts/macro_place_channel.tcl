# Reorder macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# Find the reorder macros
# Names sort by pseudo-channel first, so the first half of the list is pseudo-channel 0.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "macro place: found [llength $macros] fakeregfile_64x64, expected 8"
}
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# Spread each column evenly over the core height, on the row grid
set core_height [expr {[$core yMax] - [$core yMin]}]
set gap [expr {($core_height - 4 * $macro_height) / 5}]
set west_x [$core xMin]
set east_x [expr {[$core xMax] - $macro_width}]
set east_x [expr {[$core xMin] + (($east_x - [$core xMin]) / $site_width) * $site_width}]

# Place pseudo-channel 0 west (MY) and 1 east (R0), pins facing inward
foreach name $macros index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 4}]
  set slot [expr {3 - $index % 4}]
  set y [expr {[$core yMin] + $gap + $slot * ($macro_height + $gap)}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  if {$column == 0} {
    set x $west_x
    set orientation MY
  } else {
    set x $east_x
    set orientation R0
  }
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orientation
  [$block findInst $name] setPlacementStatus LOCKED
  puts "macro place: $name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation"
}

# Thin out logic beside the macro pins
# A strip of 40% density next to each pin edge keeps room for about five hold buffers on every macro input.
# The strip starts 0.54 um past the row ends, because the endcaps there are fixed and may not lie under it.
set strip_width [expr {round(4.32 * $dbu)}]
set halo [expr {round(($::env(MACRO_ROWS_HALO_X) + 0.54) * $dbu)}]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {[[$block findInst $name] getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $strip_width}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $strip_width}]
  }
  set strip [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $strip setMaxDensity 40
}
