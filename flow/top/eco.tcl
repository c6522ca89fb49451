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

# The new cells are legalized with every other cell held, then fill is
# placed again.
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
close $summary
