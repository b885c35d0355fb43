# Top scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Trace a net back through buffers to the port that drives it
proc source_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Sort the top scan flops by clock domain
set domains [dict create core_clk {} apb_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "top scan stitch: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "top scan stitch: [llength [dict get $domains core_clk]] core_clk flops,\
  [llength [dict get $domains apb_clk]] apb_clk flops"

# Order one strip north up its west half and south down its east half
proc snake {strip} {
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  return [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# Cut a domain into strips of equal count, west to east
proc strips {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend result [snake [lrange $flops $first $last]]
  }
  return $result
}

# Move a synchronizer's first stage away from the chain's end
# Its output is expected to go metastable, so it must never drive scan_out directly.
proc first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[string match "*.meta*" $name] || [string match {*release_stage\[0\]*} $name]}]
}

proc settle_tail {members} {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
  if {$index != $last} {
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail
  }
  return $members
}

# Take the early-clocked flops last in each chain
# Their clock leads the rest of the band, so a link from one of them into an ordinary flop would need a
# hold buffer. With them last, each chain crosses from late to early only once.
source [file join [file dirname [info script]] top_early_flops.tcl]
set early [early_flops $block]
puts "top scan stitch: [dict size $early] early-clocked flops go last"

proc early_last {members early} {
  set ordinary {}
  set leading {}
  foreach inst $members {
    if {[dict exists $early [$inst getName]]} {
      lappend leading $inst
    } else {
      lappend ordinary $inst
    }
  }
  return [concat $ordinary $leading]
}

# Chains 32 to 35 on core_clk, 36 on apb_clk
set chains {}
set chain 32
foreach members [strips [dict get $domains core_clk] 4] {
  dict set chains $chain [settle_tail [early_last $members $early]]
  incr chain
}
dict set chains 36 [settle_tail [lindex [strips [dict get $domains apb_clk] 1] 0]]

# Place a new buffer on the row grid beside a port
proc port_buffer {block master name port} {
  set inst [odb::dbInst_create $block $master $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the net on a flop output, creating it if the pin is open
proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Return the port's net, creating it if the port is open
proc port_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

dict for {chain members} $chains {
  # Find or add the scan_in buffer
  # The port buffering ahead of placement may already have put one on the port.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [port_net $block $in_port]
  set head_net ""
  foreach iterm [$in_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set head_net [output_net $block $inst Y scan_head_$chain]
    }
  }
  if {$head_net eq ""} {
    set in_buffer [port_buffer $block $buffer_master scan_in_buffer_$chain $in_port]
    set head_net [odb::dbNet_create $block scan_head_$chain]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $head_net
  }

  # Link each SI to the QN before it
  set previous $head_net
  set index 0
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst QN scan_link_${chain}_$index]
    incr index
  }

  # Take the tie off scan_out, keeping a port buffer if there is one
  # The port buffers are dont_touch until the resize step, so the one on scan_out is released for the edit.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [port_net $block $out_port]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $master_name]} {
      set out_buffer $driver
      $driver setDoNotTouch 0
      set tie_net [[$driver findITerm A] getNet]
      foreach tie_iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$tie_iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$tie_iterm getInst]
        }
      }
      [$driver findITerm A] disconnect
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    } else {
      error "top scan stitch: scan_out\[$chain\] is driven by [$driver getName]"
    }
  }

  # Buffer the last QN onto scan_out
  if {$out_buffer eq ""} {
    set out_buffer [port_buffer $block $buffer_master scan_out_buffer_$chain $out_port]
    [$out_buffer findITerm Y] connect $out_net
  }
  [$out_buffer findITerm A] connect $previous
  $out_buffer setDoNotTouch 1

  set head [lindex $members 0]
  set tail [lindex $members end]
  puts "top scan stitch: chain $chain has [llength $members] flops, [$head getName] to [$tail getName]"
}

# Connect supplies of the new buffers
global_connect
