# Top scan flop swap

# Swap with the partition's script
# The reset synchronizers' catch stages clear asynchronously and have no scan twin, so they stay plain
# flops at the top. The script stops on them only after every other flop is swapped.
set swap_script [file join [file dirname [info script]] scan_swap.tcl]
if {[catch {source $swap_script} message]} {
  if {![string match "scan swap: * sequential cells have no scan twin" $message]} {
    error $message
  }
}

# Check that only catch stages are left unswapped
set unswapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master_name] && ![string match "*catch_stage*" [$inst getName]]} {
    lappend unswapped [$inst getName]
  }
}
if {[llength $unswapped] > 0} {
  error "top scan swap: [llength $unswapped] flops left unswapped, such as [lrange $unswapped 0 3]"
}
puts "top scan swap: only the reset catch stages are left unswapped"
