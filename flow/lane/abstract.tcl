# The lane's tree is built, so its clock is propagated, and a view carries
# the tree's insertion delay and the load of its root buffer in place of
# every register's clock pin.
set ::clock_tree_built 1
source flow/common/open_design.tcl

# WIRES
# A routed lane has its extracted parasitics beside its database.
set spef_file [file rootname $::env(STAGE_INPUT)].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# VIEWS
# One corner a session: the LEF and the slow view, or another view alone.
# The LEF keeps the real shapes near the edges, where the top's wires reach
# the pins, and closes the busy layers elsewhere.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef {*}$::env(LANE_LEF_OPTIONS) $stage_dir/$::env(DESIGN)_shapes.lef
}
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
  $stage_dir/$::env(DESIGN)_$::env(CORNER).lib
