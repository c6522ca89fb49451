# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
source flow/common/open_corners.tcl
source $::env(TOP_PLAN)
source flow/top/port_clock.tcl

# ROUTING LAYERS
# Signals and clocks stay within M2 to M7, with pin access on M1, since M8
# and M9 carry the top grid. The lanes are blocks whose abstracts close M1
# to M6, so over a lane the top routes on M7 only. The capacity cut
# is the platform's.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_max_fanout $place_max_fanout [current_design]

# GLOBAL ROUTE
# The route is taken even with overflow, so that its congestion can be read.
# The router writes its congestion report only where something overflows,
# so an old report goes first and a missing one counts as none.
file delete -force $stage_dir/congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -verbose -congestion_report_file $stage_dir/congestion.rpt \
  -guide_file $stage_dir/route.guide
if {![file exists $stage_dir/congestion.rpt]} {
  close [open $stage_dir/congestion.rpt w]
}
source flow/common/report_overflow.tcl
estimate_parasitics -global_routing
set summary [open $stage_dir/global_timing.txt w]
foreach corner $corners {
  set figures [list \
    setup_wns_ps [sta::worst_slack -max -scene $corner] \
    setup_tns_ps [sta::total_negative_slack -max -scene $corner] \
    hold_wns_ps [sta::worst_slack -min -scene $corner] \
    hold_tns_ps [sta::total_negative_slack -min -scene $corner]]
  foreach {name value} $figures {
    puts $summary "$corner $name [format %.1f $value]"
  }
  puts "global route at $corner: setup WNS [format %.1f [dict get $figures setup_wns_ps]]\
    TNS [format %.1f [dict get $figures setup_tns_ps]], hold WNS [format %.1f [dict get $figures hold_wns_ps]]\
    TNS [format %.1f [dict get $figures hold_tns_ps]] ps"
}
close $summary
report_port_clocks $stage_dir/port_clock_global.txt 30.0

# REPAIR ON GLOBAL ROUTES
# Only with at most a few tracks of overflow, which detailed routing takes
# up, since repair on a congested route chases wires that detailed routing
# would not keep.
set overflow_limit 100
if {$overflow_total <= $overflow_limit} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 5 -max_buffer_percent 40
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  check_placement -verbose
}

# REPORTS
set port_faults [report_port_clocks $stage_dir/port_clock.txt 30.0]
source flow/common/report_corners.tcl
set summary [open $stage_dir/timing_summary.txt a]
puts $summary "overflow $overflow_total"
puts $summary "port_clock_faults [llength $port_faults]"
close $summary

# DATABASE
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
write_db $stage_dir/$::env(DESIGN).odb
