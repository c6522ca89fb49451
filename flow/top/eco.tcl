# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
source flow/common/open_corners.tcl
source $::env(TOP_PLAN)
source flow/top/port_clock.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set spef_file [file rootname $::env(STAGE_INPUT)].spef
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
set block [ord::get_db_block]

# HOLD CHAINS ON A SHARED INPUT
# Hold repair can put its buffers after a gate that joins a port input with
# another signal, such as the reset AND in front of a port register, so the
# other signal's path carries them too. For every setup miss whose path ends
# in such a chain, the chain moves in front of the gate's other input, where
# the hold miss was.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of_inst_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set touched {}
set moved 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set end_iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$end_iterm eq "NULL"} {
    continue
  }

  # Walk back from the register input over the hold buffers.
  set chain {}
  set net [$end_iterm getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]] \
           && [llength [$net getITerms]] == 2} {
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[input_iterm [$driver getInst]] getNet]
    set driver [driver_of $net]
  }
  if {[llength $chain] == 0 || $driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  set gate_output_net $net
  set chain_output_net [$end_iterm getNet]

  # The gate input on the failing path keeps its net, the other one gets
  # the chain.
  set path_iterms {}
  foreach point [get_property $path_end points] {
    lappend path_iterms [sta::sta_to_db_pin [get_property $point pin]]
  }
  set others {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $path_iterms} {
      lappend others $iterm
    }
  }
  if {[llength $others] != 1} {
    puts "eco: [$gate getName] has [llength $others] inputs off the path, chain left in place"
    continue
  }
  set other [lindex $others 0]
  set other_net [$other getNet]

  $end_iterm disconnect
  $end_iterm connect $gate_output_net
  set first [input_iterm [lindex $chain 0]]
  $first disconnect
  $first connect $other_net
  $other disconnect
  $other connect $chain_output_net
  lappend touched $gate_output_net $chain_output_net $other_net
  incr moved
  puts "eco: [llength $chain] hold buffers moved from [[$end_iterm getInst] getName] to [$gate getName]/[[$other getMTerm] getName]"
}
puts "eco: $moved hold chains moved"

# PORT BUFFERS
# Setup repair at global routing can take out an input port's buffer and
# leave the port on a gate, which sign-off's electrical check rejects. Where
# that gate feeds a hold chain, the chain's first buffer moves in front of
# the gate, so both corners keep their delay. Other such ports get a new
# buffer at their first load, in that load's region.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set new_cells {}
set moved_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] in {clk pm_clk}} continue
  set loads {}
  set bare {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $iterm
    }
  }
  if {[llength $bare] == 0} continue

  if {[llength $loads] == 1} {
    set gate [[lindex $loads 0] getInst]
    set gate_output [driver_of_inst_output $gate]
    set sinks [expr {$gate_output eq "NULL" ? {} : [lmap iterm [$gate_output getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]}]
    if {[llength $sinks] == 1 && [string match hold* [[[lindex $sinks 0] getInst] getName]]} {
      set buffer [[lindex $sinks 0] getInst]
      set buffer_output [[$buffer findITerm Y] getNet]
      foreach iterm [$buffer_output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $gate_output
        }
      }
      set buffer_input [$buffer findITerm A]
      $buffer_input disconnect
      $buffer_input connect $net
      set gate_input [lindex $loads 0]
      $gate_input disconnect
      $gate_input connect $buffer_output
      lappend touched $net $gate_output $buffer_output
      incr moved_buffers
      puts "eco: port [$bterm getName] takes hold buffer [$buffer getName] from behind [$gate getName]"
      continue
    }
  }

  set index [llength $new_cells]
  set inst [odb::dbInst_create $block $buffer_master "eco_port_buffer_$index"]
  set load_net [odb::dbNet_create $block "eco_port_net_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $load_net
  set first [[lindex $bare 0] getInst]
  set box [$first getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  if {[$first getGroup] ne "NULL"} {
    [$first getGroup] addInst $inst
  }
  lappend new_cells $inst
  lappend touched $net $load_net
  puts "eco: port [$bterm getName] buffered in front of [llength $loads] loads"
}
puts "eco: $moved_buffers hold buffers moved in front of their port's gate, [llength $new_cells] port buffers added"

# HOLD BUFFERS ON SETUP MISSES
# Hold repair before detailed routing can leave more buffers on a path than
# its hold check needs, and the extracted wires then cost that path its
# setup, as on the result ports. On each path that misses setup at the slow
# corner, the hold buffers go out one by one, slowest first, while the hold
# slack through them at the fast corner stays above the flow's 5 ps margin
# after their delay is taken off, until the path has 20 ps of setup slack.
# The final extraction has come out up to 5 ps slower on these paths than
# the route stage's, and the sign-off timer up to 7 ps slower than the flow.
proc point_arrivals {path_end} {
  set arrivals {}
  foreach point [get_property $path_end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

proc buffer_delay {arrivals name} {
  if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
    return {}
  }
  return [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
}

# A held load, such as a port buffer, keeps its pin: the driver then moves
# onto the buffer's output net instead.
proc remove_buffer {block name} {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] > 0 || [llength [$input_net getBTerms]] > 0} {
    return 0
  }
  set held_loads 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getInst] isDoNotTouch]} {
      incr held_loads
    }
  }
  if {$held_loads == 0} {
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend ::touched $input_net
    return 1
  }
  set drivers [lmap iterm [$input_net getITerms] {
    if {[$iterm getInst] ne $inst} { set iterm } else { continue }
  }]
  if {[llength $drivers] != 1 || ![[lindex $drivers 0] isOutputSignal] || [[[lindex $drivers 0] getInst] isDoNotTouch]} {
    return 0
  }
  set driver [lindex $drivers 0]
  $driver disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input_net
  $driver connect $output_net
  lappend ::touched $output_net
  return 1
}

set hold_margin_ps 5.0
set setup_goal_ps 20.0

# Every path is read before the first edit, since an edit frees its pins.
set plans {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_goal_ps -group_path_count 2000 -endpoint_path_count 1 -scene slow] {
  set slow_arrivals [point_arrivals $path_end]
  set chain {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} continue
    set name [[$iterm getInst] getName]
    if {[string match hold* $name] && [[$iterm getMTerm] getName] eq "Y"} {
      lappend chain $name
    }
  }
  if {[llength $chain] == 0} continue

  # The hold slack through the chain is the least through any of its buffers.
  set hold_slack {}
  set hold_pins {}
  set fast_arrivals {}
  foreach name $chain {
    set hold_path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scene fast] 0]
    if {$hold_path eq ""} continue
    set slack [get_property $hold_path slack]
    if {$hold_slack eq "" || $slack < $hold_slack} {
      set hold_slack $slack
      set fast_arrivals [point_arrivals $hold_path]
    }
  }
  if {$hold_slack eq ""} continue
  set candidates {}
  foreach name $chain {
    set slow_delay [buffer_delay $slow_arrivals $name]
    set fast_delay [buffer_delay $fast_arrivals $name]
    if {$slow_delay eq "" || $fast_delay eq ""} continue
    lappend candidates [list $name $slow_delay $fast_delay]
  }
  lappend plans [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    $hold_slack [dict keys $fast_arrivals] [lsort -real -decreasing -index 1 $candidates]]
}

set removed_buffers {}
set removed_fast_delay [dict create]
foreach plan $plans {
  lassign $plan endpoint setup_slack hold_slack hold_pins candidates
  set first_slack $setup_slack

  # A buffer that an earlier path gave up and that lay on this hold path
  # already took its delay off.
  foreach {name delay} $removed_fast_delay {
    if {"$name/Y" in $hold_pins} {
      set hold_slack [expr {$hold_slack - $delay}]
    }
  }
  foreach candidate $candidates {
    lassign $candidate name slow_delay fast_delay
    if {$setup_slack >= $setup_goal_ps} break
    if {$name in $removed_buffers} {
      set setup_slack [expr {$setup_slack + $slow_delay}]
      continue
    }
    if {$hold_slack - $fast_delay < $hold_margin_ps} continue
    if {![remove_buffer $block $name]} continue
    lappend removed_buffers $name
    dict set removed_fast_delay $name $fast_delay
    set setup_slack [expr {$setup_slack + $slow_delay}]
    set hold_slack [expr {$hold_slack - $fast_delay}]
  }
  puts "eco: $endpoint setup [format %.1f $first_slack] ps, estimated [format %.1f $setup_slack] ps with hold\
    [format %.1f $hold_slack] ps left"
}
puts "eco: [llength $removed_buffers] hold buffers removed from setup misses"

# The new cells are legalized with every other cell held, then fill is
# placed again, also where buffers were removed.
if {[llength $removed_buffers] > 0 && [llength $new_cells] == 0} {
  remove_fillers
  filler_placement FILLER*
  check_placement -verbose
}
if {[llength $new_cells] > 0} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement FILLER*
  check_placement -verbose
}

# ROUTING
# Only the touched nets lose their wires and are routed again.
global_route -start_incremental
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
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

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
write_db $stage_dir/$::env(DESIGN).odb

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $stage_dir/$::env(DESIGN).spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/$::env(DESIGN).spef
}

# REPORTS
set port_faults [report_port_clocks $stage_dir/port_clock.txt 30.0]
source flow/common/report_corners.tcl
set summary [open $stage_dir/timing_summary.txt a]
puts $summary "router_drc $drc_count"
puts $summary "antenna_violations [check_antennas -report_file $stage_dir/antenna.txt]"
puts $summary "parasitics extracted"
puts $summary "port_clock_faults [llength $port_faults]"
puts $summary "hold_chains_moved $moved"
puts $summary "port_buffers_moved $moved_buffers"
puts $summary "port_buffers_added [llength $new_cells]"
puts $summary "hold_buffers_removed [llength $removed_buffers]"
close $summary
