source flow/common/open_corners.tcl
source $::env(TOP_PLAN)
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M2-M7
set_max_fanout $place_max_fanout [current_design]

# SCAN FLOPS BY CLOCK
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [scan_flops clk]
set manager_flops [scan_flops pm_clk]
set all_scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_scan_flops
  }
}
if {[llength $core_flops] + [llength $manager_flops] != $all_scan_flops} {
  error "scan stitch: [llength $core_flops] clk and [llength $manager_flops] pm_clk flops\
    against $all_scan_flops scan flops, so some flop has no clock or two"
}

# PORT REGISTERS
# The scan ports' own registers start and end each chain. They are found
# from the ports, not by name.
proc port_registers {net direction depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {![$master isBlock] && $depth > 0} {
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend found {*}[port_registers [$other getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
proc only_register {port direction} {
  global block
  set found [port_registers [[$block findBTerm $port] getNet] $direction 12]
  if {[llength $found] != 1} {
    error "scan stitch: $port reaches [llength $found] registers, expected one"
  }
  return [lindex $found 0]
}
set chain_count 9
set core_chains 8
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend heads [only_register "scan_in\[$chain\]" forward]
  if {$chain < $core_chains} {
    lappend tails [only_register "scan_out\[$chain\]" backward]
  }
}

# Data net of a port register. Its D is the port's data ANDed with the
# synchronous reset, and the reset synchronizer is itself on a chain, so SI
# takes the data input of that AND and shifts whatever the reset does.
proc reaches {net target depth} {
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  lassign $target kind name pin
  foreach bterm [$net getBTerms] {
    if {$kind eq "port" && [$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$kind eq "pin" && [$inst getName] eq $name && [[$iterm getMTerm] getName] eq $pin} {
      return 1
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [reaches [$input getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
proc data_net {flop target} {
  set net [[$flop findITerm D] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan stitch: [$flop getName]/D has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
      if {[reaches $net $target 1]} {
        return $net
      }
      continue
    }
    if {![string match AND* $master]} {
      error "scan stitch: [$flop getName]/D comes from $master, not from a buffer or an AND"
    }
    # The port's path can run through a chain of repeaters, so the search
    # goes deep.
    set found {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [reaches [$input getNet] $target 64]} {
        lappend found [$input getNet]
      }
    }
    if {[llength $found] != 1} {
      error "scan stitch: [llength $found] inputs of [$driver getName] lead to $target"
    }
    return [lindex $found 0]
  }
}

# SYNCHRONIZERS
# A first stage is followed in its chain by its own second stage, so no
# segment ends on it and its output still feeds the second stage alone.
set second_stage {}
foreach inst [concat $core_flops $manager_flops] {
  set name [$inst getName]
  set at [string last .meta $name]
  if {$at < 0} continue
  set scope [string range $name 0 $at]
  foreach other [concat $core_flops $manager_flops] {
    if {[regexp "^[string map {. \\. [ \\[ ] \\] \\ \\\\ $ \\$} $scope](q|settled)\\$" [$other getName]]} {
      dict set second_stage $name $other
    }
  }
  if {![dict exists $second_stage $name]} {
    error "scan stitch: no second stage beside $name"
  }
}
proc keep_stages_together {flops} {
  global second_stage
  set seconds [dict values $second_stage]
  set order {}
  foreach inst $flops {
    if {$inst in $seconds} continue
    lappend order $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend order [dict get $second_stage [$inst getName]]
    }
  }
  return $order
}

# ORDER BY LOCATION
# The clk flops are cut by y into one band a chain in equal counts, and each
# chain runs west along its band. It takes over from lane 7's scan_out at
# that pin's clamp, by the east relay, and ends at its scan_out port
# register on the west edge. Taken where lane 7's path reaches that register,
# the first flop's scan input sat at the end of a wire across the whole
# spine, behind the clamp enable's own path out to the east relay.
set ports [concat $heads $tails]
set located {}
foreach inst $core_flops {
  if {$inst in $ports} continue
  set box [$inst getBBox]
  lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
set located [lsort -integer -index 2 $located]
set segments {}
set total [llength $located]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend segments [keep_stages_together [lmap flop [lsort -integer -decreasing -index 1 \
    [lrange $located $first $last]] {lindex $flop 0}]]
}

# The clamp of a lane output is the one cell that the pin's net drives.
proc clamp_output {lane pin} {
  global block
  set net [[[$block findInst $lane] findITerm $pin] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  if {[llength $loads] != 1 || ![string match AND* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "scan stitch: $lane/$pin drives [llength $loads] loads, not its clamp alone"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Chain 8 holds the pm_clk flops, from west to east.
set manager_located {}
foreach inst $manager_flops {
  if {$inst eq [lindex $heads 8]} continue
  lappend manager_located [list $inst [[$inst getBBox] xMin]]
}
lappend segments [keep_stages_together \
  [lmap flop [lsort -integer -index 1 $manager_located] {lindex $flop 0}]]

# STITCH
# A clk chain keeps the lane scan pins as the RTL has them: the scan_in port
# register feeds lane 0, and lanes 0 to 7 follow one another. The top's flops
# are appended after lane 7's clamp, and the last of them feeds the scan_out
# port register. Chain 8 has no lanes, so its head register's loads, the path into
# the scan_out[8] port, move to the last flop of its segment.
proc connect_scan_input {flop net} {
  set input [$flop findITerm SI]
  $input disconnect
  $input connect $net
}
proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$flop getName]"]
    $output connect $net
  }
  return $net
}
set order_file [open $stage_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [lindex $heads $chain]
  set segment [lindex $segments $chain]
  connect_scan_input $head [data_net $head [list port "scan_in\[$chain\]"]]
  set position 0
  puts $order_file "$chain $position [$head getName]"

  if {$chain < $core_chains} {
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7} {
      puts $order_file "$chain [incr position] $lane/scan_in\[$chain\] $lane/scan_out\[$chain\]"
    }
    set tail [lindex $tails $chain]
    set link [clamp_output u_lane7 "scan_out\[$chain\]"]
    foreach flop $segment {
      connect_scan_input $flop $link
      set link [output_net $flop]
      puts $order_file "$chain [incr position] [$flop getName]"
    }
    connect_scan_input $tail $link
    puts $order_file "$chain [incr position] [$tail getName]"
  } else {
    set head_net [output_net $head]
    set old_loads [lmap iterm [$head_net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    set link $head_net
    foreach flop $segment {
      connect_scan_input $flop $link
      set link [output_net $flop]
      puts $order_file "$chain [incr position] [$flop getName]"
    }
    foreach load $old_loads {
      $load disconnect
      $load connect $link
    }
  }
  puts "scan stitch: chain $chain of [expr {[llength $segment] + 1 + ($chain < $core_chains)}] top flops"
}
close $order_file

# SCAN ENABLE TREE
# Buffers of the scan_en tree that fed SI pins alone now drive nothing.
set tree_cells {}
set nets [list [$block findNet scan_en]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $inst ni $tree_cells} {
      lappend tree_cells $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set tree_nets $nets
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst $tree_cells {
    set net [[$inst findITerm Y] getNet]
    set loads [llength [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]]
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      set tree_cells [lsearch -all -inline -not -exact $tree_cells $inst]
      set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
puts "scan stitch: $removed scan_en buffers that drove nothing removed"

# CHECK
# Each segment is walked again by connectivity: every QN must feed exactly
# the next flop's SI, every flop must be on the chain's clock, no SI may stay
# on the scan_en tree and no segment may end on a synchronizer's first stage.
# A clk segment starts at the flop whose SI takes lane 7's clamp and ends at
# the scan_out port register. Chain 8's starts at its head register.
set faults {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend faults "[[$iterm getInst] getName]/SI on the scan_en tree"
    }
  }
}
set flop_clock {}
foreach inst $core_flops {
  dict set flop_clock $inst clk
}
foreach inst $manager_flops {
  dict set flop_clock $inst pm_clk
}
proc next_flops {flop} {
  set next {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next [$iterm getInst]
    }
  }
  return $next
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_clock [expr {$chain < $core_chains ? "clk" : "pm_clk"}]
  set segment [lindex $segments $chain]
  if {$chain < $core_chains} {
    set head [lindex $heads $chain]
    if {[llength [next_flops $head]] != 0} {
      lappend faults "chain $chain: [$head getName] feeds a scan input, not lane 0 alone"
    }
    set flop [lindex $segment 0]
    set walked 1
    set last [lindex $tails $chain]
  } else {
    set flop [lindex $heads $chain]
    set walked 0
    set last ""
  }
  while {1} {
    if {![dict exists $flop_clock $flop] || [dict get $flop_clock $flop] ne $chain_clock} {
      lappend faults "chain $chain: [$flop getName] is on another clock"
    }
    set next [next_flops $flop]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend faults "chain $chain: [$flop getName] feeds [llength $next] scan inputs"
      break
    }
    if {[lindex $next 0] eq $last} {
      set flop $last
      break
    }
    set flop [lindex $next 0]
    incr walked
  }
  if {$walked != [llength $segment]} {
    lappend faults "chain $chain: $walked flops walked, [llength $segment] stitched"
  }
  if {$last ne "" && $flop ne $last} {
    lappend faults "chain $chain: the segment ends on [$flop getName], not on the scan_out port register"
  }
  set segment_end [lindex $segment end]
  if {[string match *.meta* [$segment_end getName]]} {
    lappend faults "chain $chain: its top segment ends on the first stage [$segment_end getName]"
  }
}
if {[llength $faults]} {
  error "scan stitch: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}

# LEGALIZATION AND REPAIR
# The QN nets have gained an SI load each.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/common/report_corners.tcl

# DATABASE
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
write_db $stage_dir/$::env(DESIGN).odb
