# Top clock tree setup

# Take the log macro clock pins off the clock
# The tree builder would put them on a macro tree of their own, clocked well apart from the registers that
# feed them, so they rejoin the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} continue
  lappend ::macro_clock_pins $iterm
  $iterm disconnect
}
puts "clock tree: [llength $::macro_clock_pins] log macro clock pins held back"

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
