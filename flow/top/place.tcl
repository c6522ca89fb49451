source flow/common/open_design.tcl
source $::env(TOP_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# Top signals stay on M2 to M7, since M8 and M9 carry the top grid only.
set_routing_layers -signal M2-M7 -clock M2-M7

# DESIGN RULES
# A fanout limit has the placer and the repair build the synchronous reset,
# the clamp enable and the data enables of the spine as buffer trees, in
# place of chains along the spine.
set_max_fanout $place_max_fanout [current_design]

# GATED CLOCKS
# Until the tree is built, the lane clock gates' clock pins keep the ideal
# clock of every other register, so that the repair plans no gated branch
# into the lanes' clock pins and times each gate's enable as a plain register.
set gate_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
if {[llength $gate_clocks] == 0} {
  error "no clock gate in the netlist"
}
set_clock_latency 0 $gate_clocks

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so those get a buffer
# of their own, and the scan chain ports get theirs when the chains are
# stitched. Every port buffer is held through the later repairs, since setup
# repair at global routing had taken the buffers of 15 input ports out.
set port_buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in {clk pm_clk}
      || [string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer_cell]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" && [$bterm getIoType] eq "INPUT"} {
    set cell [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_buffer_net]
    set buffer [sta::sta_to_db_inst $cell]
  }
  if {$buffer eq ""} {
    error "port [$bterm getName] has no buffer"
  }
  lappend port_buffers [$buffer getName]
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] held"

# SPINE REGIONS
# Each unit's registers are held to its stretch of the spine: the west units
# by the west ports, each relay station at its lanes' pins and the collector
# by the east ports. Synthesis keeps the unit's name on its registers only,
# so they are found by name. A region admits no other cells, so each one
# also takes the logic that feeds its own registers alone (below), and
# regions must not overlap.
set region_plans {}
proc guide {name instances x0 x1 {grow both}} {
  global region_plans taken
  if {[llength $instances] == 0} {
    error "region $name: no instance"
  }
  foreach inst $instances {
    set taken($inst) $name
  }
  lappend region_plans [list $name $x0 $x1 $grow $instances]
}

# Instances whose names start with one of the prefixes and that no region
# holds yet. The database escapes the brackets of bus bits.
proc named {prefixes} {
  global block taken
  set found {}
  foreach inst [$block getInsts] {
    if {[info exists taken($inst)]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

lassign $row_area row_x0 row_y0 row_x1 row_y1
set west_end [expr {$row_x0 + $place_west_um}]
set east_start [expr {$row_x1 - $place_east_um}]
set west_centre [expr {($row_x0 + $west_end) / 2.0}]
set east_centre [expr {($east_start + $row_x1) / 2.0}]

# A relay station stands at the mean x of its lanes' signal pins, most of
# which lie east of the column's centre. The scan pins run the whole edge and
# are left out.
set row_columns [llength $column_spans]
set relay_centres {}
for {set column 0} {$column < $row_columns} {incr column} {
  set pin_xs {}
  foreach lane [list u_lane$column u_lane[expr {$column + $row_columns}]] {
    foreach iterm [[$block findInst $lane] getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] ne "SIGNAL" || [string match scan_* [$term getName]]} {
        continue
      }
      set box [$iterm getBBox]
      lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  lappend relay_centres [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
}
set farthest_relay [lindex $relay_centres end]

# Transport into the columns: the fill's and the dispatcher's last stage
# reach all four relays from the west units, and the end pulses go back
# from them. They stand midway between the west region and the farthest
# relay, so that neither of the two stages runs more than half the way to
# column 3, and column 0 lies nearer still. The sequencer's core-clock
# registers stand with them, since its state takes the busy flags of every
# relay and drives the clamps, lane resets and clock enables of every column
# as well as the west units, each in one cycle.
set feed [named $place_feed]
foreach cell [all_registers -clock [get_clocks clk] -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![info exists taken($inst)] && [string first $place_sequencer. [$inst getName]] == 0} {
    lappend feed $inst
  }
}
set feed_centre [expr {($west_centre + $farthest_relay) / 2.0}]
guide feed $feed [expr {$feed_centre - $place_stage_um / 2}] [expr {$feed_centre + $place_stage_um / 2}]

# Result transport: the collector's first stage for each slot stands midway
# between the relay of the slot's column and the east port registers, so
# that both stages of the slot run the same length. Where that point is too
# near the relay or the east region for a region of its own, the stage stays
# with the port registers.
set slot_registers {}
foreach bus $place_result_stage {
  set bits [named [list "$bus\["]]
  set width [expr {[llength $bits] / $place_slots}]
  if {$width * $place_slots != [llength $bits]} {
    error "$bus: [llength $bits] registers do not split into $place_slots slots"
  }
  foreach inst $bits {
    regexp {\[(\d+)\\?\]} [$inst getName] - bit
    dict lappend slot_registers [expr {$bit / $width}] $inst
  }
}
for {set column 0} {$column < $row_columns} {incr column} {
  set relay [lindex $relay_centres $column]
  set centre [expr {($relay + $east_centre) / 2.0}]
  set left [expr {$centre - $place_stage_um / 2}]
  set right [expr {$centre + $place_stage_um / 2}]
  if {$left < $relay + $place_relay_um / 2 + $place_gap_um || $right > $east_start - $place_gap_um} {
    puts [format "result stage of column %d: midpoint x %.2f um lies by the relay or the east region" \
      $column $centre]
    continue
  }
  set registers {}
  for {set slot $column} {$slot < $place_slots} {incr slot $row_columns} {
    lappend registers {*}[dict get $slot_registers $slot]
  }
  guide result$column $registers $left $right
}

# Relay stations
for {set column 0} {$column < $row_columns} {incr column} {
  set centre [lindex $relay_centres $column]
  guide relay$column [named [list $place_relay$column]] [expr {$centre - $place_relay_um / 2}] \
    [expr {$centre + $place_relay_um / 2}]
}

# West port registers
# The registers next to the west ports stand in a strip of their own along
# the edge. Spread through the west region, some stood 100 um from their
# port, and after the tree the input paths had no room left between setup
# at SS and hold at FF.
proc port_registers {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {![$master isBlock] && $depth > 0} {
      foreach other [$inst getITerms] {
        if {($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend found {*}[port_registers [$other getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set west_port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [string match res_* $name]
      || $name in {clk pm_clk rst_n pm_rst_n scan_en scan_mode}} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach inst [port_registers [$bterm getNet] $direction 4] {
    if {![info exists taken($inst)] && $inst ni $west_port_registers} {
      lappend west_port_registers $inst
    }
  }
}
set port_end [expr {$row_x0 + $place_port_um}]
guide ports $west_port_registers $row_x0 $port_end east

# West units and east port registers
guide west [named $place_west] $port_end $west_end east
guide east [named $place_east] $east_start $row_x1 west

# LOGIC OF EACH REGION
# Each region's registers are walked back through combinational cells to
# the registers, ports and lanes that feed them. A cell on the cone of one
# region alone joins that region. With registers alone in the regions, the
# west units' logic could stand only in the free rows beyond relay 0, and
# some 12,900 nets crossed each cut beside the west region.
array set owner {}
foreach plan $region_plans {
  set name [lindex $plan 0]
  set nets {}
  foreach inst [lindex $plan 4] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[info exists taken($inst)] || [$master isSequential] || [$master isBlock]} continue
      if {![info exists owner($inst)]} {
        set owner($inst) $name
      } elseif {$owner($inst) ne $name && $owner($inst) ne "shared"} {
        set owner($inst) shared
      } else {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}

# The cells between a register and an output port, the port buffer among
# them, go with the register's region, or they would be pushed out of it
# and their wires would cross its edge twice.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set cone {}
  set sources {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists taken($inst)]} {
        dict set sources $taken($inst) 1
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $inst in $cone} continue
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  if {[dict size $sources] != 1} continue
  foreach inst $cone {
    if {![info exists owner($inst)]} {
      set owner($inst) [dict keys $sources]
    }
  }
}

set logic {}
foreach {inst name} [array get owner] {
  dict lappend logic $name $inst
}

# A region is widened, away from the edge it keeps, until its cells fill
# no more than the region density.
set region_spans {}
set row_height [expr {$row_y1 - $row_y0}]
foreach plan $region_plans {
  lassign $plan name x0 x1 grow registers
  set cells $registers
  if {[dict exists $logic $name]} {
    lappend cells {*}[dict get $logic $name]
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set extra [expr {$area / $place_region_density / $row_height - ($x1 - $x0)}]
  if {$extra > 0} {
    switch $grow {
      east { set x1 [expr {$x1 + $extra}] }
      west { set x0 [expr {$x0 - $extra}] }
      default {
        set x0 [expr {$x0 - $extra / 2}]
        set x1 [expr {$x1 + $extra / 2}]
      }
    }
  }
  foreach {other left right} $region_spans {
    if {$x0 < $right && $left < $x1} {
      error [format "region %s (x %.2f to %.2f um) overlaps region %s (x %.2f to %.2f um)" \
        $name $x0 $x1 $other $left $right]
    }
  }
  lappend region_spans $name $x0 $x1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($row_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($row_y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "region %-8s x %7.2f to %7.2f um, %6d registers, %6d logic cells, %7.1f um2, %4.1f%% full" \
    $name $x0 $x1 [llength $registers] [expr {[llength $cells] - [llength $registers]}] $area \
    [expr {100.0 * $area / (($x1 - $x0) * $row_height)}]]
}
set shared 0
foreach {inst name} [array get owner] {
  if {$name eq "shared"} {
    incr shared
  }
}
puts "logic on the cones of several regions, placed freely: $shared cells"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The regions have placed their cells and go before repair and
# legalization. A cell that the repair inserts keeps no region, and the
# legalizer would push it out of any region it stands in, away from the
# cells it serves.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPAIR AND LEGALIZATION
# Long spine wires are buffered every 80 um, since the result and fill buses
# and the reset run the length of the spine.
estimate_parasitics -placement
repair_design -max_wire_length 80
detailed_placement
estimate_parasitics -placement
# The repair stops early on a target far out of reach, so it aims at a
# relaxed slack first and closes in on zero in steps.
foreach margin $place_repair_margins {
  repair_timing -setup -setup_margin $margin -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
}

# The timing repair sizes some drivers down and can leave lane input pins
# over their slew limit. A design repair without the length limit mends
# those alone.
repair_design
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/common/report_timing.tcl

# DATABASE
write_def $stage_dir/pld_top.def
write_verilog $stage_dir/pld_top.v
write_db $stage_dir/pld_top.odb
