source flow/common/open_design.tcl
source $::env(TOP_PLAN)
set block [ord::get_db_block]

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# Rows only in the spine: rows elsewhere go, and the rest stop short of the
# west and east pins.
set dbu [$block getDbUnitsPerMicron]
lassign [lmap v $row_area {expr {round($v * $dbu)}}] row_x0 row_y0 row_x1 row_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$y >= $row_y0 && [$box yMax] <= $row_y1} {
    set sites [expr {($row_x1 - $row_x0) / [$site getWidth]}]
    odb::dbRow_create $block $name $site $row_x0 $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# LANES
set lane_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pld_lane"} {
    lappend lane_names [$inst getName]
  }
}
set planned [lmap place $lane_places {lindex $place 0}]
if {[lsort $lane_names] ne [lsort $planned]} {
  error "lane instances {[lsort $lane_names]} differ from the plan {[lsort $planned]}"
}
foreach place $lane_places {
  lassign $place name x y orient
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
}

# ISOLATION CLAMPS
# Every lane output reaches the spine through its clamp alone, and the UPF
# names the clamp cells, so no repair may resize, rebuild or rename a clamp
# or put a buffer between a lane pin and its clamp. A buffer there would
# stand on VDD with its input floating while the lanes are off.
set clamp_cells [get_cells u_relay*.u_clamp_*]
if {[llength $clamp_cells] == 0} {
  error "no clamp cell in the netlist"
}
set_dont_touch $clamp_cells
set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $lane_outputs]
puts "isolation clamps: [llength $clamp_cells] cells and [llength $lane_outputs] lane output nets held"

# PINS
source $::env(TOP_PINS)
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else { continue }
}]
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# TAPS
# Rows already keep clear of the lanes, so taps need no halo of their own.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -tap_prefix TAP_ -endcap_prefix PHY_EDGE_ \
  -halo_width_x 0 -halo_width_y 0

# SCAN FLOPS
source flow/common/scan_swap.tcl

# POWER GRID
source flow/top/grid.tcl

# REPORTS
report_design_area
puts "rows: [llength [$block getRows]]"
write_db $stage_dir/pld_top.odb
write_def $stage_dir/pld_top.def
