# rdp_channel constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Clock
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 833
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Apply 5% OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Derate the reorder macros by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Hold the scan enable per mode
# The flow leaves scan_en free so that both its shift and capture paths get repaired. Shift holds the scan
# flops' own enables rather than the port, because a clock gate whose test enable is held at 1 passes no clock
# edge in the timer and would leave every register behind it untimed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] > 0} {
    set_case_analysis 1 $scan_enables
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Port groups
set tsv_inputs [get_ports {tsv_lane[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set band_inputs [get_ports {rst_n scan_en map_* cfg_* burst_open[*] cmd_*}]
set band_outputs [get_ports {phy_* busy[*] burst_dropped[*] rec_*}]

# Scan and TSV ports pass the band to a top pin without a register, so in shift each budget is the top
# pin's 4 ns plus 1 ns of band.
if {$mode eq "shift"} {
  set port_budget [expr {0.4 * $core_period}]
  set through_budget [expr {$port_budget + 1000}]
  set_input_delay {*}$outside -max $through_budget $tsv_inputs
  set_input_delay {*}$outside -min 0 $tsv_inputs
  set_input_delay {*}$outside -max $through_budget $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_input_delay {*}$outside -max $port_budget $band_inputs
  set_input_delay {*}$outside -min 0 $band_inputs
  set_output_delay {*}$outside -max $through_budget $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  set_output_delay {*}$outside -max $port_budget $band_outputs
  set_output_delay {*}$outside -min 0 $band_outputs

  # scan_en too passes the band from a top pin without a register
  set_input_delay {*}$outside -max $through_budget [get_ports scan_en]
} else {
  # Shift mode gives every input a minimum delay of 0, and the flow repairs both modes at once, so it takes that minimum
  if {$mode eq "flow"} {
    set tsv_min 0
    set band_min 0
  } else {
    set tsv_min 10
    set band_min 30
  }

  # TSV lanes carry the top pin's 415 ps, the north-strip buffer and its wire, and up to 30 ps by which
  # the top's reference leads the partition's
  set_input_delay {*}$outside -max 520 $tsv_inputs
  set_input_delay {*}$outside -min $tsv_min $tsv_inputs

  # Scan ports carry the top pin's 333 ps plus up to 320 um of band to the west edge
  set_input_delay {*}$outside -max 585 $scan_inputs
  set_input_delay {*}$outside -min $band_min $scan_inputs
  set_output_delay {*}$outside -max 550 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # Inputs from top flops, each budget the top's delay as routed plus a margin
  # The issue capture flops and the reset synchronizer stand in the band below the partition, the fuse
  # pipe spreads along the band from the east, and the configuration registers stand in the west column.
  set_input_delay {*}$outside -max 350 [get_ports {cmd_*}]
  set_input_delay {*}$outside -max 300 [get_ports {rst_n scan_en}]
  set_input_delay {*}$outside -max 340 [get_ports {map_valid map_sel}]
  set_input_delay {*}$outside -max 465 [get_ports {map_value[*]}]
  set_input_delay {*}$outside -max 440 [get_ports {cfg_rl[*]}]
  set_input_delay {*}$outside -max 430 [get_ports {cfg_sid_latency[*]}]
  set_input_delay {*}$outside -max 450 [get_ports {burst_open[*]}]
  set_input_delay {*}$outside -min $band_min $band_inputs

  # Band flops just south of the partition
  set_output_delay {*}$outside -max 400 $band_outputs
  set_output_delay {*}$outside -min 0 $band_outputs
}
