# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
source flow/common/open_corners.tcl
source $::env(TOP_PLAN)
source flow/top/port_clock.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set db [ord::get_db]
set log [open $stage_dir/eco_steps.txt w]

proc step_figures {label} {
  global corners log block
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr cells
    }
  }
  set line "$label: cells $cells"
  foreach corner $corners {
    append line ", $corner setup [format %.1f [sta::worst_slack -max -scene $corner]]\
      hold [format %.1f [sta::worst_slack -min -scene $corner]] ps"
  }
  puts $log $line
  puts "eco: $line"
  flush $log
}
step_figures "routed start"

# NAMES
# Names of the netlists escape the brackets of a register's name, as the
# database holds it.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [db_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc find_net {name} {
  global block
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

# EDITS
# The plan names each new cell and net, each reconnected pin and each dead
# cell. Every net that gains or loses a pin is routed again.
set touched {}

proc eco_cell {master_name name} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  return $inst
}

# A pin with several candidate nets of the same value is joined once the
# cells are placed, to the candidate whose driver lies nearest.
set choices {}

proc eco_connect {name pin candidates} {
  global touched choices
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {[llength $candidates] > 1} {
    lappend choices [list $iterm $candidates]
    return
  }
  set net [find_net [lindex $candidates 0]]
  $iterm connect $net
  lappend touched $net
}

proc eco_reconnect {name pin candidates} {
  global touched choices
  set iterm [[find_inst $name] findITerm [db_name $pin]]
  if {$iterm eq "NULL"} {
    set iterm [[find_inst $name] findITerm $pin]
  }
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
  }
  $iterm disconnect
  if {[llength $candidates] > 1} {
    lappend choices [list $iterm $candidates]
    return
  }
  set net [find_net [lindex $candidates 0]]
  $iterm connect $net
  lappend touched $net
}

# A new register takes its clock once it is placed, from a leaf of the tree
# that its clock source in the patched netlist drives.
set clocked {}
set clock_sources [dict create]
proc eco_clock {name source} {
  global clocked clock_sources
  set inst [find_inst $name]
  lappend clocked $inst
  dict set clock_sources $inst $source
}

set removed 0
proc eco_remove {name} {
  global touched removed
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Every cell of the start, with its master and place, so that the cells that
# the ECO removes, resizes or moves can be listed for the frozen check.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(ECO_EDITS)

# Nets left with no pin go, and so do their wires.
set touched_names {}
foreach net [lsort -unique $touched] {
  if {[catch {$net getName} net_name]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend touched_names $net_name
  }
}
puts "eco: [llength $eco_new_cells] cells added, $removed removed, [llength $touched_names] nets touched"
set new_names [dict create]
foreach inst $eco_new_cells {
  dict set new_names [$inst getName] 1
}

# PLACEMENT
# Each new cell starts at the mean of the placed cells that share its nets,
# and is then legalized with every other cell held. Nets of more than 16
# pins, such as the resets, are left out of the mean, which would otherwise
# lie near the middle of the die.
proc place_near {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || [[$neighbour getMaster] isBlock]} continue
      set box [$neighbour getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced $eco_new_cells
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    if {![place_near $inst]} {
      lappend left $inst
    }
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells with no placed neighbour"
}

# NEAREST CANDIDATES
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

set driver_points [dict create]
foreach choice $choices {
  lassign $choice iterm candidates
  set box [[$iterm getInst] getBBox]
  set best {}
  set best_distance {}
  foreach name $candidates {
    if {![dict exists $driver_points $name]} {
      set net [find_net $name]
      dict set driver_points $name [list $net [driver_point $net]]
    }
    lassign [dict get $driver_points $name] net point
    if {$point eq ""} continue
    set distance [expr {abs([lindex $point 0] - [$box xMin]) + abs([lindex $point 1] - [$box yMin])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  lappend touched_names [$best getName]
}
puts "eco: [llength $choices] pins joined to the nearest of their candidate nets"

# CLOCKS OF THE NEW REGISTERS
# Each new register joins the clock net of the nearest register of the start
# on the same clock, so that it sits on the same leaf of the tree with the
# same insertion delay. The nearest register of any clock can be a pm_clk one.
proc tree_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      return "inst:[string map {\\ {}} [$inst getName]]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
set leaf_sources [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {![string match "DFF*" [[$inst getMaster] getName]] && ![string match "SDF*" [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {![dict exists $leaf_sources [$net getName]]} {
    dict set leaf_sources [$net getName] [tree_source $net]
  }
  set box [$inst getBBox]
  lappend leaves [list [$box xMin] [$box yMin] $net [dict get $leaf_sources [$net getName]]]
}
foreach inst $clocked {
  set box [$inst getBBox]
  set source [dict get $clock_sources $inst]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf x y net leaf_source
    if {$leaf_source ne $source} continue
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "eco: no register of the start is clocked from $source for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  lappend touched_names [$best getName]
  puts "eco: [$inst getName] clocked from [$best getName] ($source), [expr {$best_distance / 1000.0}] um away"
}

proc legalize_new {new_cells} {
  global block
  set movable [dict create]
  foreach inst $new_cells {
    dict set movable $inst 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $eco_new_cells
check_placement -verbose
estimate_parasitics -placement
step_figures "new logic placed"

# REPAIR OF THE NEW LOGIC
# Every cell and net of the routed start is held, so repair sizes and
# buffers only the new logic and its own nets, and the start's nets that
# gained a load with their drivers.
set open_nets [dict create]
foreach net $eco_new_nets {
  dict set open_nets [$net getName] 1
}
set open_drivers [dict create]
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} continue
    if {[string match clknet* [$net getName]]} continue
    dict set open_nets [$net getName] 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set open_drivers [[$other getInst] getName] 1
      }
    }
  }
}
set held_cells {}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair $inst 1
  if {![dict exists $new_names [$inst getName]] && ![dict exists $open_drivers [$inst getName]] \
        && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 5
# Repair may resize or take out new cells, so they are found again by name.
set repair_cells {}
set moved_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst]} {
    lappend repair_cells $inst
    lappend moved_cells $inst
  } elseif {[dict exists $new_names [$inst getName]]} {
    lappend moved_cells $inst
  }
}
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_names [$net getName]
    }
  }
}
legalize_new $moved_cells
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
estimate_parasitics -placement
puts "eco: repair added [llength $repair_cells] cells"
step_figures "new logic repaired"

# ROUTING
# Only the touched nets lose their wires and are routed again.
proc route_touched {net_names} {
  global block stage_dir
  global_route -start_incremental
  foreach net_name [lsort -unique $net_names] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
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
  puts "eco: $drc_count violations after detailed routing"
  return $drc_count
}

proc extract {} {
  global stage_dir corners
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $stage_dir/$::env(DESIGN).spef
  foreach corner $corners {
    read_spef -corner $corner $stage_dir/$::env(DESIGN).spef
  }
}

filler_placement FILLER*
set touched_names [lsort -unique $touched_names]
set drc_count [route_touched $touched_names]
extract
step_figures "routed and extracted"

# UNROUTED NETS
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets without wires, among them [lrange $unrouted 0 4]"
}
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $stage_dir/antenna.txt]

# DATABASE
# The SPEF written above holds the wires of this database.
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
write_db $stage_dir/$::env(DESIGN).odb
close $log

# CHANGED START CELLS
# The frozen check of sign-off names cells without the escapes of the
# database.
set changed_cells {}
set final_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set final_cells $name 1
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend changed_cells [list [string map {\\ {}} $name] moved]
  } elseif {$master ne [[$inst getMaster] getName]} {
    lappend changed_cells [list [string map {\\ {}} $name] resized]
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $final_cells $name]} {
    lappend changed_cells [list [string map {\\ {}} $name] removed]
  }
}
foreach inst $clocked {
  lappend changed_cells [list [string map {\\ {}} [$inst getName]] clocked]
}
set changed_file [open $stage_dir/changed_cells.txt w]
foreach entry [lsort -index 0 $changed_cells] {
  puts $changed_file [join $entry " "]
}
close $changed_file

# REPORTS
set port_faults [report_port_clocks $stage_dir/port_clock.txt 30.0]
source flow/common/report_corners.tcl
set summary [open $stage_dir/timing_summary.txt a]
puts $summary "cells_added [llength $eco_new_cells]"
puts $summary "cells_removed $removed"
puts $summary "repair_cells [llength $repair_cells]"
puts $summary "nets_rerouted [llength $touched_names]"
puts $summary "router_drc $drc_count"
puts $summary "antenna_violations $antenna_count"
puts $summary "parasitics extracted"
puts $summary "port_clock_faults [llength $port_faults]"
close $summary
