# SUPPLY NETS
# The lanes' rules come first, because a pin that one rule has joined is
# left alone by the later ones.
add_global_connection -net VDD_DEC -inst_pattern {u_lane[0-7]} -pin_pattern {^VDD} -power
add_global_connection -net VSS -inst_pattern {u_lane[0-7]} -pin_pattern {^VSS} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "pld_lane"} { continue }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" && [[$iterm getNet] getName] ne "VDD_DEC"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on VDD_DEC"
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DEC

# SPINE GRID ON VDD
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# V6 and V8 arrays need wider cut pitches than pdngen's default, or the
# deck's via spacing fails.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# LANE GRIDS ON VDD_DEC
# Each lane's grid stops at the lane's outline, so M8 and M9 are cut at every
# lane-spine edge. The M9 offset puts the lanes' VSS straps on the same x as
# the spine's, so the bridges below can join them.
foreach place $lane_places {
  lassign $place name x
  set m9_offset [expr {fmod(1.0 - $x + 8.0 * ceil($x / 8.0), 8.0)}]
  define_pdn_grid -name grid_$name -macro -instances $name -grid_over_boundary \
    -voltage_domains CORE
  add_pdn_stripe -grid grid_$name -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0 -nets {VDD_DEC VSS}
  add_pdn_stripe -grid grid_$name -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDD_DEC VSS}
  add_pdn_stripe -grid grid_$name -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset $m9_offset -nets {VDD_DEC VSS}
  add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid grid_$name -layers {M7 M8}
  add_pdn_connect -grid grid_$name -layers {M8 M9} -cut_pitch 0.114
}

pdngen -dont_add_pins

# BRIDGES
# Both domains return on VSS, which must be one net in metal, so its M9
# straps cross the lane-spine edges, and the lanes of a row join across the
# channels on M8. Straps in line whose ends lie less than max_gap apart are
# joined.
proc bridge {net_name layer_name max_gap} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[$block getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set limit [expr {round($max_gap * [$block getDbUnitsPerMicron])}]
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
      if {$vertical} {
        dict lappend pieces [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      } else {
        dict lappend pieces [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  dict for {span runs} $pieces {
    lassign $span a b
    set reach ""
    foreach run [lsort -integer -index 0 $runs] {
      lassign $run lo hi
      if {$reach ne "" && $lo > $reach && $lo - $reach < $limit} {
        if {$vertical} {
          odb::dbSBox_create $swire $layer $a $reach $b $lo STRIPE
        } else {
          odb::dbSBox_create $swire $layer $reach $a $lo $b STRIPE
        }
        incr count
      }
      if {$reach eq "" || $hi > $reach} { set reach $hi }
    }
  }
  return $count
}

# CHANNELS
# The spine grid covers the core, so it also draws VDD and VSS on M8 in the
# channels between the lanes, where the lanes' bridges below must run. Those
# pieces feed no cell and go, with their vias. A VSS piece left there would
# overlap the lanes' VSS bridge into a wire wider than M8 allows, or short
# to their VDD_DEC bridge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[$block getTech] findLayer M8]
lassign [lmap v $spine_area {expr {round($v * $dbu)}}] - spine_y0 - spine_y1
set removed 0
for {set k 0} {$k < [llength $column_spans] - 1} {incr k} {
  set channel_x0 [expr {round([lindex $column_spans $k 1] * $dbu)}]
  set channel_x1 [expr {round([lindex $column_spans [expr {$k + 1}] 0] * $dbu)}]
  foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
    set doomed {}
    foreach box [$swire getWires] {
      set on_m8 [expr {[$box isVia] ? ([$box getBlockVia] ne "NULL" && ([[$box getBlockVia] getTopLayer] eq $m8
        || [[$box getBlockVia] getBottomLayer] eq $m8)) : [$box getTechLayer] eq $m8}]
      if {$on_m8 && [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1
          && ([$box yMax] <= $spine_y0 || [$box yMin] >= $spine_y1)} {
        lappend doomed $box
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "VDD and VSS shapes on M8 removed from the channels: $removed"

puts "VSS bridges on M9: [bridge VSS M9 20.0]"
foreach net {VDD_DEC VSS} {
  puts "$net bridges on M8: [bridge $net M8 13.0]"
}

# ROW CROSSINGS
# VDD_DEC of the upper and the lower lanes would otherwise meet only in the
# package. One VDD_DEC strap on M9 runs up each channel across the spine, in
# place of the spine's own M9 straps there, and takes the vias of the lanes'
# M8-M9 arrays at each VDD_DEC strap of the channel bridges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[$block getTech] findLayer M8]
set m9 [[$block getTech] findLayer M9]
set dec [$block findNet VDD_DEC]
set array_via ""
foreach swire [$dec getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getBottomLayer] eq $m8} {
      set array_via [$box getBlockVia]
      break
    }
  }
  if {$array_via ne ""} { break }
}
if {$array_via eq ""} { error "no M8-M9 via array on VDD_DEC to copy" }
set half [expr {round(0.8 * $dbu)}]
set clear [expr {round(3.2 * $dbu)}]
set crossing [odb::dbSWire_create $dec ROUTED]
set die_top [[$block getDieArea] yMax]
for {set k 0} {$k < [llength $column_spans] - 1} {incr k} {
  set centre [expr {round(([lindex $column_spans $k 1] + [lindex $column_spans [expr {$k + 1}] 0]) / 2.0 * $dbu)}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set doomed {}
      foreach box [$swire getWires] {
        if {[$box xMax] > $centre - $clear && [$box xMin] < $centre + $clear} {
          if {([$box isVia] && [[$box getBlockVia] getTopLayer] eq $m9) || (![$box isVia] && [$box getTechLayer] eq $m9)} {
            lappend doomed $box
          }
        }
      }
      foreach box $doomed { odb::dbSBox_destroy $box }
    }
  }
  odb::dbSBox_create $crossing $m9 [expr {$centre - $half}] 0 [expr {$centre + $half}] $die_top STRIPE
  set vias 0
  foreach swire [$dec getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box xMin] <= $centre - $half && [$box xMax] >= $centre + $half} {
        odb::dbSBox_create $crossing $array_via $centre [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
        incr vias
      }
    }
  }
  puts "VDD_DEC crossing at x [expr {$centre / double($dbu)}]: $vias via arrays"
}

# BUMP PINS
# Each bump becomes a pin of its net on the M9 straps under its pad, which is
# where the package feeds the grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[$block getTech] findLayer M9]
set bump_file [open $::env(TOP_BUMPS)]
gets $bump_file
set pads {}
while {[gets $bump_file line] >= 0} {
  lassign [split $line ,] net_name x y pad
  dict lappend pads $net_name [lmap v [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] \
    [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]] {expr {round($v * $dbu)}}]
}
close $bump_file
set feeds {}
dict for {net_name boxes} $pads {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set covered 0
  set points {}
  foreach pad $boxes {
    lassign $pad px0 py0 px1 py1
    set hits 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set x0 [expr {max($px0, $sx0)}]
      set y0 [expr {max($py0, $sy0)}]
      set x1 [expr {min($px1, $sx1)}]
      set y1 [expr {min($py1, $sy1)}]
      if {$x1 > $x0 && $y1 > $y0} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        incr hits
        for {set k 0} {$k < $bumps_points_per_bump} {incr k} {
          set py [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $bumps_points_per_bump}]
          lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$py / $dbu}]]
        }
      }
    }
    if {$hits == 0} {
      error "bump of $net_name at [lmap v $pad {expr {$v / double($dbu)}}] has no M9 strap of its net under it"
    }
    incr covered $hits
  }
  puts "$net_name: [llength $boxes] bumps, $covered strap pieces under them"
  dict set feeds $net_name $points
}

# Feed points for sign-off, a few along each strap under each pad
set sources [open $stage_dir/power_sources.toml w]
puts $sources "\[power\]"
dict for {net_name points} $feeds {
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

foreach net {VDD VDD_DEC VSS} {
  check_power_grid -net $net
}
