source flow/common/open_corners.tcl
source $::env(TOP_PLAN)
source flow/top/port_clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M2-M7
set_max_fanout $place_max_fanout [current_design]

# CLOCK WIRES
# The tree is estimated on M5, where it will be routed, rather than with the
# platform's clock value of 51 ohm/um, which is closer to M2.
set_wire_rc -clock -layer M5

# TRUNK
# clk enters at the north edge and comes down the channel between the two
# middle columns, where no cell can stand. A buffer where it meets the
# spine's rows drives the tree, which therefore starts at the spine's middle.
set trunk_buffer BUFx12_ASAP7_75t_L
lassign $row_area row_x0 row_y0 row_x1 row_y1
set clock_box [[$block findBTerm clk] getBBox]
set entry_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {$row_y1 - 1.0}]
set entry_cell [insert_buffer -net [get_nets clk] -buffer_cell $trunk_buffer -location [list $entry_x $entry_y] \
  -buffer_name clock_entry -net_name clock_entry]
set trunk_cells [list $entry_cell]
set spine_net [get_nets -of_objects [get_pins -of_objects $entry_cell -filter "direction == output"]]
puts [format "clock entry: buffer at x %.1f y %.1f um" $entry_x $entry_y]

# PM_CLK
# Its eight flops stand by the west ports. One buffer at their centre gives
# the clock a tree of its own, which the builder would not make for so few.
set manager_x 0.0
set manager_y 0.0
set manager_pins [get_pins -of_objects [get_nets pm_clk] -filter "direction == input"]
foreach pin $manager_pins {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set manager_x [expr {$manager_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set manager_y [expr {$manager_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set manager_count [llength $manager_pins]
set manager_cell [insert_buffer -net [get_nets pm_clk] -buffer_cell BUFx4_ASAP7_75t_L \
  -location [list [expr {$manager_x / $manager_count}] [expr {$manager_y / $manager_count}]] \
  -buffer_name pm_clock_root -net_name pm_clock_root]
set manager_net [get_nets -of_objects [get_pins -of_objects $manager_cell -filter "direction == output"]]

# LANE CLOCK GATES
# Each gate stands by its lane's clock pin and drives the pin alone. At its
# relay it stood up to 134 um from the pin, and with a buffer at the pin the
# path from the gate's clock to the lane took 120 ps at SS, which every top
# register then waited for as well. The enable, which comes from the relay,
# has a whole cycle for that distance. The single-strength gate from
# synthesis is taken to four times its strength for the edge at the pin.
set gate_cell ICGx4_ASAP7_75t_R
set lane_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  replace_cell $cell $gate_cell
  set gate [sta::sta_to_db_inst $cell]
  set gated [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]]]]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    error "clock gate [$gate getName] does not drive exactly one lane clock pin"
  }
  set box [[lindex $sinks 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $row_y0), $row_y1 - 1.0)}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend lane_gates $cell
}
puts "clock tree: [llength $lane_gates] lane clock gates moved to their lanes' clock pins"
set_dont_touch [concat $trunk_cells $manager_cell]
detailed_placement

# TREE
# The lane clock gates are sinks of the spine's tree. The nets behind them
# stay off the list, because a listed net gets a tree of its own that is not
# balanced against the rest. Unlisted, each gate counts as a sink whose
# latency takes in the gate, its wire and the insertion delay of the lane's
# view, so the gates are tapped early enough that the lane's registers and
# the relay flops share their clock edge.
set clock_nets [list [get_full_name $spine_net] [get_full_name $manager_net]]
clock_tree_synthesis -clk_nets $clock_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 25 -apply_ndr root_only

# CONSTRAINTS BEHIND THE TREE
# The port budgets follow the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_port_clocks $stage_dir/port_clock_tree.txt 30.0
foreach corner $corners {
  puts "after the tree at $corner: setup WNS [format %.1f [sta::worst_slack -max -scene $corner]]\
    TNS [format %.1f [sta::total_negative_slack -max -scene $corner]],\
    hold WNS [format %.1f [sta::worst_slack -min -scene $corner]]\
    TNS [format %.1f [sta::total_negative_slack -min -scene $corner]] ps"
}

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts -out_file $stage_dir/cts.txt
set tree_report [open $stage_dir/clock_tree.txt w]
close $tree_report
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 >> $stage_dir/clock_tree.txt
  report_clock_skew -scenes $corner -digits 1 >> $stage_dir/clock_tree.txt
}
set port_faults [report_port_clocks $stage_dir/port_clock.txt 30.0]
source flow/common/report_corners.tcl
set summary [open $stage_dir/timing_summary.txt a]
puts $summary "port_clock_faults [llength $port_faults]"
close $summary

# DATABASE
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
write_db $stage_dir/$::env(DESIGN).odb
