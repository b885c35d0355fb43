# Plain constraints of one level in one mode

source [file join [file dirname [info script]] load.tcl]
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_OUT)

# Evaluate the project constraints in this mode on the built tree
# Every corner is loaded, so that each port budget refers to the register nearest the mean arrival at all three.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "handoff: $design constraints evaluated in mode $mode at corners $::env(CORNERS)"

# Write them as plain commands
write_sdc -digits 6 $sdc.written

# Drop the library from each driving cell and the list of libraries read
# Both name this session's Liberty files, and a session at one corner would not find the slow library's name.
# A macro's derate is written once for each corner's copy of its library, so repeated commands are dropped too.
set in [open $sdc.written]
set out [open $sdc w]
set written {}
set command ""
while {[gets $in line] >= 0} {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  append command $line \n
  if {[string index $line end] eq "\\"} {
    continue
  }
  set command [regsub {^set_driving_cell -library \S+ } $command {set_driving_cell }]
  if {![string match "set_*" $command] || ![dict exists $written $command]} {
    dict set written $command 1
    puts -nonewline $out $command
  }
  set command ""
}
close $in
close $out
file delete $sdc.written
puts "handoff: wrote $sdc"
