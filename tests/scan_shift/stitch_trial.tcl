# Trial stitch of the placed top

# Read the kit and the placed top
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_lef $::env(TRIAL_PARTITION_LEF)
read_def $::env(TRIAL_DEF)

# Stitch the top chains as the flow does
source $::env(TRIAL_STITCH)

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(TRIAL_NETLIST)
puts "stitch trial: wrote $::env(TRIAL_NETLIST)"
