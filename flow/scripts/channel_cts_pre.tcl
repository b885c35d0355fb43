# Partition clock tree setup

# Take the macro clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well apart from the registers, so they rejoin the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held back"

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
