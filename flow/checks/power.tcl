set_thread_count $::env(THREADS)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set run $::env(RUN)

# LIBRARIES AND DESIGN
# As for flat timing, the design links from Liberty alone and keeps its
# hierarchy, with the routed lane in every lane instance.
foreach lib $::env(LIBS_typical) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier pld_top
set lanes [lsort [get_cells u_lane*]]
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# PORTS
# Drivers and loads as the SDC gives them. No clock is defined, since the
# timer would then run every clock net at its full rate, gated or not, and
# the activity of the clock trees must come from the run.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ACTIVITY
# Register outputs, clock gate outputs, macro outputs and input ports carry
# the run's activity. The rest follows from them through the logic.
source $::env(ACTIVITY)

# POWER BY LEVEL
# Standard cells only: the SRAM macros are left out of both levels.
proc cell_power {cells} {
  set total 0.0
  set macros 0.0
  foreach cell $cells {
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    if {[get_property $cell ref_name] in $::env(MACRO_CELLS)} {
      set macros [expr {$macros + $watts}]
    } else {
      set total [expr {$total + $watts}]
    }
  }
  return [list $total $macros]
}
set top_cells [get_cells -filter "is_hierarchical == 0" *]
lassign [cell_power $top_cells] top_watts top_macros
set lane_watts 0.0
set lane_macros 0.0
set lane_report {}
foreach lane $lanes {
  lassign [cell_power [get_cells -filter "is_hierarchical == 0" [get_full_name $lane]/*]] watts macros
  set lane_watts [expr {$lane_watts + $watts}]
  set lane_macros [expr {$lane_macros + $macros}]
  lappend lane_report "[get_full_name $lane]_cells_mw [format %.4f [expr {$watts * 1e3}]]"
}
report_power -digits 4 > $check_dir/power_$run.txt

set summary [open $check_dir/summary_$run.txt w]
puts $summary "top_cells_mw [format %.4f [expr {$top_watts * 1e3}]]"
puts $summary "lane_cells_mw [format %.4f [expr {$lane_watts * 1e3}]]"
puts $summary "cells_mw [format %.4f [expr {($top_watts + $lane_watts) * 1e3}]]"
puts $summary "macros_mw [format %.4f [expr {($top_macros + $lane_macros) * 1e3}]]"
puts $summary [join $lane_report "\n"]
close $summary
puts "power of the $run run: top cells [format %.3f [expr {$top_watts * 1e3}]] mW,\
  lane cells [format %.3f [expr {$lane_watts * 1e3}]] mW"
