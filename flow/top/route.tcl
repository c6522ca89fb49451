# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
source flow/common/open_corners.tcl
source $::env(TOP_PLAN)
source flow/top/port_clock.tcl

# ROUTING LAYERS
# As in the global route stage: signals and clocks on M2 to M7, pin access
# on M1, and M8 and M9 left to the grid.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_max_fanout $place_max_fanout [current_design]

# GLOBAL ROUTE
# The router writes its congestion report only where something overflows,
# so an old report goes first and a missing one counts as none.
file delete -force $stage_dir/congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -verbose \
  -congestion_report_file $stage_dir/congestion.rpt -guide_file $stage_dir/route.guide
if {![file exists $stage_dir/congestion.rpt]} {
  close [open $stage_dir/congestion.rpt w]
}
source flow/common/report_overflow.tcl
# A few tracks of overflow are left to detailed routing, which takes them
# up on its own tracks.
set overflow_limit 100
if {$overflow_total > $overflow_limit} {
  error "route: global routing left an overflow of $overflow_total tracks in $overflow_edges gcell edges"
}

# REPAIR ON GLOBAL ROUTES
# Setup is repaired to a 15 ps margin, since the extracted wires of the
# fill and query inputs came out up to 11 ps slower than their estimates.
estimate_parasitics -global_routing
global_route -start_incremental
# Slew and load are repaired with a margin, because the extracted wires of
# the detailed route come out longer than the global routes.
# The scan enable is held by case analysis in every mode, so timing gives
# its tree no slew. The case is lifted while the design is repaired, so that
# the tree meets the slew limit too, and set again for the func mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
foreach corner $corners {
  puts "repaired global route at $corner: setup WNS [format %.1f [sta::worst_slack -max -scene $corner]]\
    TNS [format %.1f [sta::total_negative_slack -max -scene $corner]],\
    hold WNS [format %.1f [sta::worst_slack -min -scene $corner]]\
    TNS [format %.1f [sta::total_negative_slack -min -scene $corner]] ps"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 -verbose 1 \
  -output_drc $stage_dir/drc.rpt
set drc_count 0
if {[file exists $stage_dir/drc.rpt]} {
  set drc_file [open $stage_dir/drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $drc_file
}
puts "route: $drc_count violations after detailed routing"

# UNROUTED NETS
# Every signal net with two or more pins must have wires.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "route: [llength $unrouted] nets without wires, among them [lrange $unrouted 0 4]"
}

# FILL AND ANTENNAS
# The kit's technology LEF gives no antenna rules, so the check finds
# nothing to repair. A count above zero stops the stage.
filler_placement FILLER*
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $stage_dir/antenna.txt]
if {$antenna_count > 0} {
  error "route: $antenna_count antenna violations, see $stage_dir/antenna.txt"
}

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
write_db $stage_dir/$::env(DESIGN).odb

# EXTRACTION
# The platform has one set of extraction rules, read for each corner.
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $stage_dir/$::env(DESIGN).spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/$::env(DESIGN).spef
}

# REPORTS
set port_faults [report_port_clocks $stage_dir/port_clock.txt 30.0]
source flow/common/report_corners.tcl
set summary [open $stage_dir/timing_summary.txt a]
puts $summary "overflow $overflow_total"
puts $summary "router_drc $drc_count"
puts $summary "antenna_violations $antenna_count"
puts $summary "parasitics extracted"
puts $summary "port_clock_faults [llength $port_faults]"
close $summary
foreach corner $corners {
  report_clock_skew -scenes $corner -digits 1 >> $stage_dir/clock_tree.txt
}
