# CLOCKS
if {$top_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 714
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pm_clk -period 10000 [get_ports pm_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
if {$top_mode eq "shift"} {
  set scan_value 1
} else {
  set scan_value 0
}
# Scan enable is static in every mode: 0 for traffic, 1 while the chains shift
set_case_analysis $scan_value [get_ports scan_en]
# Scan mode goes with it, and at 1 opens the clamps and every clock gate
set_case_analysis $scan_value [get_ports scan_mode]

# With the lanes powered down, the clamp enable register holds the clamps
# asserted, so no path leaves a lane and the top is timed alone. A register
# with only an inverted output holds 0 there.
if {$top_mode eq "lanes_off"} {
  set clamp_register [get_cells -hierarchical *clamp_enable_q*]
  if {[llength $clamp_register] != 1} {
    error "expected one clamp enable register, found [llength $clamp_register]"
  }
  foreach pin [get_pins -of_objects $clamp_register -filter "direction == output"] {
    if {[string match *QN [get_full_name $pin]]} {
      # Clamps asserted while the lanes are off, inverted output
      set_case_analysis 0 $pin
    } else {
      # Clamps asserted while the lanes are off
      set_case_analysis 1 $pin
    }
  }
}

# LANE SCAN PATHS
# Outside shift every lane's scan_en is held at 0, so no lane register
# samples its scan_in, and each lane's scan_out reaches only the next lane's
# scan_in or, from lane 7, the scan_out port registers. These paths are
# therefore false in func and lanes_off: the checks at the lanes' scan_in
# pins and the paths through their scan_out pins. The link from lane 3 to
# lane 4 alone runs 640 um without a register. Shift times them at its own
# period. The probe testbench asserts that every lane's scan_en is 0 in
# every cycle while scan_mode is low.
if {$top_mode ne "shift"} {
  set lanes [get_cells u_lane*]
  set_false_path -to [get_pins -of_objects $lanes -filter "name =~ scan_in*"]
  set_false_path -through [get_pins -of_objects $lanes -filter "name =~ scan_out*"]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
# The lanes' Liberty is the view of a hardened block and takes the cell
# derates. No SRAM macro sits in the top's own timing.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fill stream
set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$outside -max 320 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 320 [get_ports fill_tready]
set_output_delay {*}$outside -min 0 [get_ports fill_tready]

# Query port
set query_inputs [get_ports -filter "direction == input" qry_*]
set_input_delay {*}$outside -max 285 $query_inputs
set_input_delay {*}$outside -min 0 $query_inputs
set_output_delay {*}$outside -max 285 [get_ports qry_ready]
set_output_delay {*}$outside -min 0 [get_ports qry_ready]

# Result slots
set result_outputs [get_ports res_*]
set_output_delay {*}$outside -max 360 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan chains 0 to 7 on clk, a fifth of its period either side
set scan_budget [expr {$clk_period / 5}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

# Power manager
set power_manager [at_mean_arrival pm_clk]
set_input_delay {*}$power_manager -max 5000 [get_ports pm_req]
set_input_delay {*}$power_manager -min 0 [get_ports pm_req]
set_output_delay {*}$power_manager -max 5000 [get_ports pm_ack]
set_output_delay {*}$power_manager -min 0 [get_ports pm_ack]

# Scan chain 8 holds the pm_clk flops
set_input_delay {*}$power_manager -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$power_manager -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$power_manager -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$power_manager -min 0 [get_ports {scan_out[8]}]

# CROSSINGS
# Each crossing between clk and pm_clk ends on the first stage of a two-stage
# synchronizer, so its hold check means nothing, and its length is bounded to
# one clk period so that the synchronizer sees the new level within a cycle.
proc first_stage {sync} {
  set cells [get_cells -hierarchical *${sync}*meta*]
  if {[llength $cells] != 1} {
    error "expected one first stage in $sync, found [llength $cells]"
  }
  return $cells
}
set request_register [get_cells -hierarchical *pm_req_q*]
set alive_register [get_cells -hierarchical *pm_alive_q*]
set parked_register [get_cells -hierarchical *ack_flag_q*]

# Request from the pm_req port register into clk, bounded to one clk period
set_max_delay 714 -ignore_clock_latency -from $request_register -to [first_stage u_sync_request]
set_false_path -hold -from $request_register -to [first_stage u_sync_request]    ;# synchronizer input, no hold check

# Out-of-reset flag of the pm_clk domain into clk, bounded to one clk period
set_max_delay 714 -ignore_clock_latency -from $alive_register -to [first_stage u_sync_alive]
set_false_path -hold -from $alive_register -to [first_stage u_sync_alive]    ;# synchronizer input, no hold check

# Parked flag from clk back into pm_clk for pm_ack, bounded to one clk period
set_max_delay 714 -ignore_clock_latency -from $parked_register -to [first_stage u_sync_ack]
set_false_path -hold -from $parked_register -to [first_stage u_sync_ack]    ;# synchronizer input, no hold check

# ASYNCHRONOUS RESETS
# Both resets are asynchronous inputs, each synchronized in its own domain,
# so they have no hold check. The wire to the first synchronizer stage is
# bounded to one clk period. The zero input delay on each domain's clock only
# makes the port a start point, so that the bound is timed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pm_clk [get_ports pm_rst_n]
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]    ;# asynchronous input, no hold check

# Power manager reset, bounded to one clk period
set_max_delay 714 -ignore_clock_latency -from [get_ports pm_rst_n]
set_false_path -hold -from [get_ports pm_rst_n]    ;# asynchronous input, no hold check
