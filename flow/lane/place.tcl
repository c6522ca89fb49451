source flow/common/open_design.tcl

# ROUTING LAYERS
# The lane routes signals up to M5, so M6 stays free for its supply pins.
set_routing_layers -signal M2-M5 -clock M2-M5

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# GLOBAL PLACEMENT
# Routability-driven placement reads the same capacity cut as the router.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set place_density 0.64
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts "before timing repair: setup WNS [format %.1f [sta::worst_slack -max]] TNS [format %.1f [sta::total_negative_slack -max]] ps"
repair_timing -setup -setup_margin 0 -max_utilization 75
detailed_placement
optimize_mirroring

# CHANNEL BLOCKAGES
# The channel limits served placement only, and the taps in the channels lie
# under them. Later repair may put a buffer into a channel.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose


# REPORTS
estimate_parasitics -placement
source flow/common/report_timing.tcl

# DATABASE
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
write_db $stage_dir/$::env(DESIGN).odb
