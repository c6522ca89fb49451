source flow/common/open_design.tcl
# The M5 straps come from the plan, whose pins keep off them.
source [file join [file dirname $::env(STAGE_INPUT)] plan.tcl]

# SUPPLY NETS
# The lane's own nets are VDD and VSS. The top joins the lane's VDD pins to
# its switched rail VDD_DEC.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 under every row, straps on M5 up and down, and straps
# on M6 across the lane that are also its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $plan_strap_m5 strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
# CHANNEL STRAPS
# Clock buffers gather in the pair channels, and the SRAM clock pins sit at
# the top of the pin edges. The pattern's other strap pairs in a channel fall
# in the macros' halo, where the rows have ended, so the rows take current
# from one pair only. Each pair channel gets one more pair inside each end of
# its rows, cut back to the macro row after the grid is built, so that the
# pins along the south edge keep clear of them.
set channel_strap_inset 0.6
set channel_strap_spans {}
set pair [expr {2 * $strap_width + $strap_spacing}]
foreach channel $plan_channels {
  lassign $channel left right
  if {$right - $left < 10.0} {
    continue
  }
  foreach centre [list [expr {$left + $plan_macro_halo + $channel_strap_inset + $strap_width / 2}] \
                       [expr {$right - $plan_macro_halo - $channel_strap_inset - $pair + $strap_width / 2}]] {
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
      -offset $centre -number_of_straps 1
    lappend channel_strap_spans [list [expr {$centre - $strap_width / 2}] [expr {$centre - $strap_width / 2 + $pair}]]
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the whole macro, which the M5
# straps of the core grid cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Below the macro row the channel straps and their vias are taken out again.
set cut_y [ord::microns_to_dbu $plan_macro_bottom]
set m5 [[ord::get_db_tech] findLayer M5]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set in_span 0
      foreach span $channel_strap_spans {
        lassign $span span_left span_right
        if {[$box xMin] >= [ord::microns_to_dbu $span_left] - 1 && [$box xMax] <= [ord::microns_to_dbu $span_right] + 1} {
          set in_span 1
        }
      }
      if {!$in_span || [$box yMin] >= $cut_y} {
        continue
      }
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box yMax] > $cut_y} {
        odb::dbSBox_create $swire $m5 [$box xMin] $cut_y [$box xMax] [$box yMax] [$box getWireShapeType] \
          [$box getDirection] [$box getWidth]
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "pdn: [llength $channel_strap_spans] channel straps cut back below y [ord::dbu_to_microns $cut_y] um, $removed shapes removed"
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE
write_def $stage_dir/$::env(DESIGN).def
write_db $stage_dir/$::env(DESIGN).odb
