# rdp_top constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 833
}
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Apply 5% OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Derate the error-log macros by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold the test controls per mode
# The flow leaves scan_en free so that both its shift and capture paths get repaired. Shift holds the scan
# flops' own enables rather than the port, because a clock gate whose test enable is held at 1 passes no clock
# edge in the timer and would leave every register behind it untimed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] > 0} {
    set_case_analysis 1 $scan_enables
  }
} else {
  set_case_analysis 0 [get_ports scan_mode]
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Port groups
set tsv_inputs [get_ports {tsv_lane[*]}]
set cmd_inputs [get_ports {cmd_valid[*] cmd_sid[*]}]
set phy_outputs [get_ports {phy_*}]
set ready_outputs [get_ports {cmd_ready[*]}]
set fuse_inputs [get_ports {fuse_valid fuse_addr[*] fuse_map[*]}]
set fuse_outputs [get_ports fuse_request]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set irq_outputs [get_ports irq_error]

# Scan chains 0 to 35 shift on core_clk and chain 36 on apb_clk
# Each bit is named. The crossing search of sign-off took the ports matched by scan_in[1?] and scan_in[2?]
# as inputs without a delay, and so as asynchronous.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_inputs [get_ports {scan_in[36]}]
set apb_scan_outputs [get_ports {scan_out[36]}]

if {$mode eq "shift"} {
  set core_budget [expr {0.4 * $core_period}]
  set apb_budget [expr {0.4 * $apb_period}]
  set core_inputs [concat $tsv_inputs $cmd_inputs $fuse_inputs $core_scan_inputs]
  set core_outputs [concat $phy_outputs $ready_outputs $fuse_outputs $core_scan_outputs]
  set apb_side_inputs [concat $apb_inputs $apb_scan_inputs]
  set apb_side_outputs [concat $apb_outputs $irq_outputs $apb_scan_outputs]
  set_input_delay {*}$core_outside -max $core_budget $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max $core_budget $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  set_input_delay {*}$apb_outside -max $apb_budget $apb_side_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_side_inputs
  set_output_delay {*}$apb_outside -max $apb_budget $apb_side_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_side_outputs
} else {
  # TSV read port
  set_input_delay {*}$core_outside -max 415 $tsv_inputs
  set_input_delay {*}$core_outside -min 0 $tsv_inputs

  # PHY read-return port and read-issue tags
  set_output_delay {*}$core_outside -max 540 $phy_outputs
  set_output_delay {*}$core_outside -min 0 $phy_outputs
  set_input_delay {*}$core_outside -max 540 $cmd_inputs
  set_input_delay {*}$core_outside -min 0 $cmd_inputs
  set_output_delay {*}$core_outside -max 540 $ready_outputs
  set_output_delay {*}$core_outside -min 0 $ready_outputs

  # Repair-map load
  set fuse_budget [expr {0.4 * $core_period}]
  set_input_delay {*}$core_outside -max $fuse_budget $fuse_inputs
  set_input_delay {*}$core_outside -min 0 $fuse_inputs
  set_output_delay {*}$core_outside -max $fuse_budget $fuse_outputs
  set_output_delay {*}$core_outside -min 0 $fuse_outputs

  # APB slave and interrupt
  set apb_budget [expr {0.4 * $apb_period}]
  set irq_budget [expr {0.45 * $apb_period}]
  set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs
  set_output_delay {*}$apb_outside -max $irq_budget $irq_outputs
  set_output_delay {*}$apb_outside -min 0 $irq_outputs

  # Scan ports
  set core_scan_budget [expr {0.4 * $core_period}]
  set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
  set_input_delay {*}$core_outside -min 0 $core_scan_inputs
  set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_input_delay {*}$apb_outside -max $apb_budget $apb_scan_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_scan_inputs
  set_output_delay {*}$apb_outside -max $apb_budget $apb_scan_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_scan_outputs
}

# Bound the handshake crossings
# The request and acknowledge are synchronized and their data is held, so each crossing only needs its skew kept within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, and the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound the asynchronous resets
# Both resets are asserted asynchronously and enter only their synchronizers, so a bound of one core period keeps the assertion prompt.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# The first synchronizer stage catches the release at any time, so there is no hold relation to the pin.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
