# Block synthesis

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# Read libraries and technology
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Keep every register of the source, in its own polarity
# The sign-off RTL check pairs registers by name, so none may be merged or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the design
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area
report_checks -path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/synth.v
puts "synthesis of $top written to $out_dir/synth.v"
