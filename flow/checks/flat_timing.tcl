set_thread_count $::env(THREADS)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES
# No LEF is read, so the design links from Liberty alone and keeps its
# hierarchy, which the lane's SPEF needs for its path.
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}

# DESIGN
# The lane netlist defines pld_lane, so every lane instance of the top links
# to the routed lane itself rather than to its view.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier pld_top
set lanes [lsort [get_cells u_lane*]]

# PARASITICS
# Each lane instance takes the lane's own extraction under its path.
set parasitics extracted
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
} else {
  set parasitics "top without parasitics"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# CONSTRAINTS
# The SDC sets the port budgets from the mean clock arrival at the
# registers. The top's own timing sees each lane as a macro, which takes no
# part in that mean, so the lanes' registers are hidden from it while the SDC
# is read. Counted in, they moved the budgets by 15 ps at the fast corner.
rename ::all_registers ::all_registers_flat
proc ::all_registers {args} {
  set kept {}
  foreach object [::all_registers_flat {*}$args] {
    if {![string match u_lane* [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename ::all_registers {}
rename ::all_registers_flat ::all_registers
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so the lanes' 10% derate on them
# applies here as well.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Outside shift, scan_en holds every lane register off scan_in, and scan_out
# feeds only the scan_out ports, as in the top's own flow. The chain wires
# between lanes are timed in shift at its own period.
if {$mode ne "shift"} {
  set_false_path -through [get_pins -of_objects $lanes -filter "name =~ scan_in*"]
  set_false_path -through [get_pins -of_objects $lanes -filter "name =~ scan_out*"]
}

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# PATHS ACROSS THE LANE BOUNDARY
set boundary [get_pins -of_objects $lanes]
report_checks -path_delay max -through $boundary -group_path_count 20 -fields {slew capacitance} -digits 1 \
  > $check_dir/crossing_setup_${mode}_$corner.txt
report_checks -path_delay min -through $boundary -group_path_count 20 -fields {slew capacitance} -digits 1 \
  > $check_dir/crossing_hold_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $check_dir/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $check_dir/hold_${mode}_$corner.txt

set summary [open $check_dir/flat_${mode}_$corner.txt w]
puts $summary "parasitics [string map {{ } _} $parasitics]"
puts $summary "lanes [llength $lanes]"
puts $summary "setup_wns_ps [format %.1f $setup_wns]"
puts $summary "setup_tns_ps [format %.1f $setup_tns]"
puts $summary "hold_wns_ps [format %.1f $hold_wns]"
puts $summary "hold_tns_ps [format %.1f $hold_tns]"
close $summary
puts "flat timing $mode at $corner: setup WNS [format %.1f $setup_wns] TNS [format %.1f $setup_tns],\
  hold WNS [format %.1f $hold_wns] TNS [format %.1f $hold_tns] ps"
