# North strip fence

# Buffer the ports ahead of the flow
# The TSV buffers must exist to be fenced, so the ports are buffered here and the flow's own port
# buffering is switched off. Timing-driven placement starts by removing buffers, so the port buffers are
# kept from it until the resize step.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend ::port_buffers [list $inst [$bterm getName]]
    }
  }
}
foreach entry $::port_buffers {
  set_dont_touch [get_cells [[lindex $entry 0] getName]]
}

# Find the strip above the partitions
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdp_channel"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]

# Fence the TSV buffers into the strip and keep all other cells out of it
set region [odb::dbRegion_create $block north_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $strip_bottom [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region north_strip]
set fenced 0
foreach entry $::port_buffers {
  lassign $entry inst port_name
  if {[string match "tsv_lane*" $port_name]} {
    $group addInst $inst
    incr fenced
  }
}
puts [format "strip fence: %d TSV buffers in the strip above y %.3f um, %d port buffers kept" \
  $fenced [expr {double($strip_bottom) / $dbu}] [llength $::port_buffers]]
