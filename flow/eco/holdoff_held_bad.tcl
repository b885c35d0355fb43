# Bad input for the ECO stage's held-net check: it must stop the stage
# Loads the released top, takes the hold and release procedures from the stage script, holds every net, takes
# one held net's wire off as a router that broke the hold would, and releases. Exits 1 when the check stops,
# as it must, and 0 when it lets the change through.

read_db $::env(HELD_BAD_ODB)
set handle [open $::env(HELD_BAD_SCRIPT)]
set text [read $handle]
close $handle
foreach name {hold_nets release_net release_nets} {
  set start [string first "\nproc $name " $text]
  if {$start < 0} {
    puts "held-net check: FAIL, no procedure $name in $::env(HELD_BAD_SCRIPT)"
    exit 2
  }
  set end [string first "\n\}\n" $text $start]
  while {![info complete [string range $text $start [expr {$end + 2}]]]} {
    set end [string first "\n\}\n" $text [expr {$end + 1}]]
  }
  eval [string range $text $start [expr {$end + 2}]]
}

set touched [dict create]
set added [dict create]
set held [hold_nets 1]
set net [[ord::get_db_block] findNet clknet_leaf_0_core_clk]
puts "held-net check: bad input, the wire of [$net getName] taken off while held"
odb::dbWire_destroy [$net getWire]
if {[catch {release_nets $held} message]} {
  puts "held-net check: FAIL, the check stopped the stage: $message"
  exit 1
}
puts "held-net check: the check let a changed held net through"
exit 0
