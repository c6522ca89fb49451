source flow/common/open_design.tcl
source $stage_dir/plan.tcl
set block [ord::get_db_block]

# DIE AND ROWS
# The outline comes from the plan, on the common track grid, so that the top
# can place the lane and its mirror with every pin on a track.
initialize_floorplan -die_area [list 0 0 $plan_width $plan_height] \
  -core_area [list 0 0 $plan_width $plan_height] -site asap7sc7p5t
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# MACROS
# Each slot names one SRAM by its instance path; every SRAM must fill a slot.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64}} {
    lappend srams [$inst getName]
  }
}
set placed {}
foreach slot $plan_slots {
  lassign $slot key x y orient
  set found {}
  foreach name $srams {
    if {[string first $key [string map {\\ {}} $name]] >= 0} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: slot $key matches [llength $found] SRAMs"
  }
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact
  lappend placed [lindex $found 0]
}
foreach name $srams {
  if {$name ni $placed} {
    error "floorplan: SRAM $name has no slot"
  }
  [$block findInst $name] setPlacementStatus FIRM
}
puts "floorplan: [llength $placed] SRAMs placed"

# STRIP ABOVE THE MACROS
# The strip carries nets between channels, so it gets no rows and no cell
# takes its tracks for pin access.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= [ord::microns_to_dbu $plan_macro_top]} {
    odb::dbRow_destroy $row
  }
}

# CHANNEL DENSITY
# Global placement fills a channel with logic from below, whose nets then
# overflow the channel, so each channel holds no more than its own read
# registers and input buffers. The placement stage removes these blockages.
foreach channel $plan_channels {
  lassign $channel left right density
  create_blockage -region [list [expr {$left + $plan_macro_halo}] $plan_macro_bottom \
    [expr {$right - $plan_macro_halo}] $plan_macro_top] -max_density $density
}

# TAPS AND ROW HALOS
# Rows stop this far from every macro, so that the pins of a pair channel keep
# room for their vias and no cell sits on them. Row pieces narrower than a few
# microns, beside the macro row at the west and east edges, are dropped.
set row_min_width 3.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $plan_macro_halo -halo_width_y [expr {2 * $plan_macro_halo}] -row_min_width $row_min_width

# PINS
# Every signal pin sits on the south edge, which faces the spine. The top
# mirrors the lower row about x, so the order along x holds for both rows.
set pin_layer_v M5
set pin_layer_h M4
set_io_pin_constraint -direction input -region bottom:*
set_io_pin_constraint -direction output -region bottom:*

# Pins keep off the M5 strap pairs, which run to the south edge, and stand
# at half the spacing that the free tracks allow, so that the router's stubs
# to neighbouring pins keep their end-of-line rules.
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set pin_spacing [expr {max(2, $plan_pin_free_tracks / $signal_ports / 2)}]
set pin_keepouts {}
foreach keepout $plan_pin_keepouts {
  lappend pin_keepouts -exclude bottom:$keepout
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2.5 \
  -min_distance $pin_spacing -min_distance_in_tracks {*}$pin_keepouts
puts "floorplan: $signal_ports signal pins every $pin_spacing tracks or more, [llength $plan_pin_keepouts] strap keep-outs"

# SCAN FLOPS
source flow/common/scan_swap.tcl

# DATABASE
write_def $stage_dir/$::env(DESIGN).def
write_db $stage_dir/$::env(DESIGN).odb
