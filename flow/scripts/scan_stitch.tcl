# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: only $flop_count scan flops"
}

# Cut the flops into eight strips of equal count, west to east
# Chains 0 to 3 then lie under the west scan pins and 4 to 7 under the east ones.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]

  # Run north up the west half of the strip and back south down the east half
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# Place a new buffer beside a port, for the legalizer to settle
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

set chain 0
foreach members $chains {
  # Buffer scan_in onto the first SI
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set in_buffer [port_buffer $block $buffer_master scan_in_buffer_$chain $in_port]
  set head_net [odb::dbNet_create $block scan_head_$chain]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $head_net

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

  # Drop the tie cell that held scan_out low
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } else {
      error "scan stitch: scan_out\[$chain\] is driven by [$driver getName]"
    }
  }

  # Buffer the last QN onto scan_out
  set out_buffer [port_buffer $block $buffer_master scan_out_buffer_$chain $out_port]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  set head [lindex $members 0]
  set tail [lindex $members end]
  puts "scan stitch: chain $chain has [llength $members] flops, [$head getName] to [$tail getName]"
  incr chain
}

# Connect supplies of the new buffers
global_connect
puts "scan stitch: $flop_count flops in $chain_count chains, every link from QN, so each chain inverts once a flop"
