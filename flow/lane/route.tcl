# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
source flow/common/open_corners.tcl

# ROUTING LAYERS
# Signals and clocks stay within M2 to M5, with pin access on M1, so that M6
# is left to the supply pins. The capacity cut is the platform's.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10

# GLOBAL ROUTE
# The route is taken even with overflow, so that its congestion can be read.
# Some tracks stay over the cut capacity at the macro corners of the channel
# mouths, with free tracks on every such edge, and detailed routing takes
# them. Between netlists their count moves from about 10 to 54 with the same
# edges over (run records "Lane route 3" and "Lane stream window"). The
# stage stops on more than that.
set overflow_limit 60
# The router writes its congestion report only where something overflows,
# so an empty one stands for none.
file delete -force $stage_dir/congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -verbose -congestion_report_file $stage_dir/congestion.rpt \
  -guide_file $stage_dir/route.guide
if {![file exists $stage_dir/congestion.rpt]} {
  close [open $stage_dir/congestion.rpt w]
}
source flow/common/report_overflow.tcl
estimate_parasitics -global_routing
foreach corner $corners {
  puts "global route at $corner: setup WNS [format %.1f [sta::worst_slack -max -scene $corner]]\
    TNS [format %.1f [sta::total_negative_slack -max -scene $corner]],\
    hold WNS [format %.1f [sta::worst_slack -min -scene $corner]]\
    TNS [format %.1f [sta::total_negative_slack -min -scene $corner]] ps"
}
if {$overflow_total > $overflow_limit} {
  source flow/common/report_corners.tcl
  write_db $stage_dir/$::env(DESIGN)_global.odb
  error "route: global routing left an overflow of $overflow_total tracks in $overflow_edges gcell edges, over $overflow_limit"
}

# REPAIR ON GLOBAL ROUTES
# Slew and load are repaired with a margin, because the extracted wires of
# the detailed route come out longer than the global routes (scan_en pins at
# 335 ps against the 320 ps limit without it).
global_route -start_incremental
# The scan enable is held by case analysis in every mode, so timing gives
# its tree no slew. The case is lifted while the design is repaired, so that
# the tree meets the slew limit too, and set again for the func mode.
unset_case_analysis [get_ports {scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 40
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Detailed routing starts only with setup nearly met on the global routes.
set route_setup_floor -30.0
foreach corner $corners {
  set setup_wns [sta::worst_slack -max -scene $corner]
  puts "repaired global route at $corner: setup WNS [format %.1f $setup_wns]\
    TNS [format %.1f [sta::total_negative_slack -max -scene $corner]],\
    hold WNS [format %.1f [sta::worst_slack -min -scene $corner]]\
    TNS [format %.1f [sta::total_negative_slack -min -scene $corner]] ps"
  if {$setup_wns < $route_setup_floor} {
    write_db $stage_dir/$::env(DESIGN)_global.odb
    error "route: setup WNS [format %.1f $setup_wns] ps at $corner on the global routes, below $route_setup_floor ps"
  }
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -or_seed 1 -verbose 1 \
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
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "route: [llength $unrouted] nets without wires, e.g. [lrange $unrouted 0 4]"
}

# FILL
# Cells added after the grid (the scan stitch's input buffers, repair and
# fill) get their supply pins here.
filler_placement FILLER*
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $stage_dir/antenna.txt]

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
write_db $stage_dir/$::env(DESIGN).odb

# EXTRACTION
# The platform has one set of extraction rules, read for each corner. The
# extractor refuses a layout with shorts, so a route that left some is timed
# on its global routes instead, and the summary says so.
set parasitics extracted
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules} message]} {
  puts "route: no extraction ($message), so timing uses the global routes"
  set parasitics global_routes
  estimate_parasitics -global_routing
} else {
  write_spef $stage_dir/$::env(DESIGN).spef
  foreach corner $corners {
    read_spef -corner $corner $stage_dir/$::env(DESIGN).spef
  }
}

# REPORTS
source flow/common/report_corners.tcl
set summary [open $stage_dir/timing_summary.txt a]
puts $summary "router_drc $drc_count"
puts $summary "antenna_violations $antenna_count"
puts $summary "parasitics $parasitics"
close $summary
foreach corner $corners {
  report_clock_skew -scenes $corner -digits 1 >> $stage_dir/clock_tree.txt
}
