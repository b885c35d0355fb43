# Handed-off constraints read into a fresh session

source [file join [file dirname [info script]] load.tcl]
set sdc $::env(HANDOFF_SDC)
set again $::env(HANDOFF_OUT)

# Read the plain constraints and write them again
read_sdc $sdc
puts "handoff: $design read $sdc at corner $::env(CORNERS)"
file mkdir [file dirname $again]
write_sdc -digits 6 $again
puts "handoff: wrote $again"
