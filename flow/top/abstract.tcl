# The routed top with its tree and extracted wires, as a block for the chip.
set ::clock_tree_built 1
source flow/common/open_design.tcl
read_spef [file rootname $::env(STAGE_INPUT)].spef

# VIEWS
# One corner a session: the LEF and the slow view, or another view alone.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$::env(DESIGN).lef
}
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
  $stage_dir/$::env(DESIGN)_$::env(CORNER).lib
