# North-strip hold buffers

# Add the buffers behind each TSV port buffer to the north_strip group
# New buffers join no group, and the strip is an exclusive region, so without this the legalizer would
# push them out of it. Each starts beside its driver, since the legalizer keeps a cell near where it
# starts. With move_members 0, buffers already in the strip stay where they are. Membership is kept by name, because group handles do not compare as strings.
proc fence_strip_hold {block {move_members 1}} {
  set group [$block findGroup north_strip]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set fenced 0
  set placed [dict create]
  set added 1
  while {$added > 0} {
    set added 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $placed $name] || [string match "input*" $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {!$move_members && [dict exists $members $name]} continue
      set input_net [[$inst findITerm A] getNet]
      if {$input_net eq "NULL"} continue
      set anchor ""
      foreach bterm [$input_net getBTerms] {
        if {[string match "tsv_lane*" [$bterm getName]]} {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          set anchor [list [$box xMin] [$box yMin]]
        }
      }
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $members [[$iterm getInst] getName]]} {
          set anchor [[$iterm getInst] getLocation]
        }
      }
      if {$anchor ne ""} {
        lassign $anchor x y
        $inst setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - [[$inst getMaster] getHeight])}]
        dict set placed $name 1
        incr added
        if {![dict exists $members $name]} {
          $group addInst $inst
          dict set members $name 1
          incr fenced
        }
      }
    }
  }
  puts "strip hold: [dict size $placed] TSV hold buffers started beside their drivers, $fenced of them new to the north strip, [dict size $members] in the strip"
}
