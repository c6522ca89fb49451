# INPUTS
foreach name {UPF_FILE UPF_DESIGN UPF_NETLIST UPF_MACRO_LEFS UPF_LIBS UPF_OUT TECH_LEF CELL_LEFS} {
  if {![info exists ::env($name)]} {
    error "check_upf: $name is not set"
  }
}
set upf_file $::env(UPF_FILE)
set design $::env(UPF_DESIGN)
set netlist $::env(UPF_NETLIST)
set out_dir $::env(UPF_OUT)
set required_sources [expr {[info exists ::env(UPF_ISOLATION_SOURCES)] ? $::env(UPF_ISOLATION_SOURCES) : {}}]
foreach file [concat $upf_file $netlist $::env(TECH_LEF) $::env(CELL_LEFS) $::env(UPF_MACRO_LEFS) $::env(UPF_LIBS)] {
  if {![file isfile $file]} {
    error "check_upf: no file $file"
  }
}
file mkdir $out_dir
set report_lines {}
set failures {}

proc note {line} {
  lappend ::report_lines $line
  puts $line
}

proc fail {message} {
  lappend ::failures $message
  note "FAIL      $message"
}

# LIBRARIES AND NETLIST
# Liberty gives the function of each clamp and repeater. The lane needs no
# Liberty view here, since only its pins are read.
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(UPF_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(UPF_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# RECORDED COMMANDS
# read_upf sources the file and stops at the first command that OpenROAD
# lacks. The file is therefore run in an interpreter of its own, which
# records every UPF command after Tcl has expanded it.
set commands {}
proc record {args} {
  lappend ::commands $args
  return ""
}
set recorder [interp create -safe]
interp alias $recorder unknown {} record
set channel [open $upf_file]
$recorder eval [read $channel]
close $channel

# REPLAY
# Each command goes to the tool if it has a command of that name. A name
# that is not a UPF command fails, since it is most likely a typing error.
set upf_commands {upf_version set_design_top set_scope load_upf create_power_domain
  create_logic_port create_power_switch create_supply_port create_supply_net connect_supply_net
  create_supply_set associate_supply_set set_domain_supply_net set_isolation set_level_shifter
  set_retention use_interface_cell map_isolation_cell set_domain_area add_port_state create_pst
  add_pst_state add_power_state set_port_attributes set_design_attributes}
set taken 0
foreach command $commands {
  set name [lindex $command 0]
  set text [string range $command 0 60]
  if {$name ni $upf_commands} {
    fail "unknown command $name"
  } elseif {[info commands $name] eq ""} {
    note "NOT READ  $text"
  } elseif {[catch {{*}$command} message]} {
    note "NOT TAKEN $text ($message)"
  } else {
    note "TAKEN     $text"
    incr taken
  }
}
write_upf $out_dir/${design}_read.upf

# NETLIST LOOKUPS
proc option {command key} {
  set index [lsearch -exact $command $key]
  if {$index < 0} {
    return ""
  }
  return [lindex $command [expr {$index + 1}]]
}

proc plain {name} {
  string map {\\ {}} $name
}

# A pin of an instance, as u_lane0/res_data, with or without a bit.
proc find_pin {path types} {
  set inst [$::block findInst [file dirname $path]]
  if {$inst eq "NULL"} {
    return 0
  }
  set pin [file tail $path]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {($name eq $pin || [regsub {\[[0-9]+\]$} $name ""] eq $pin) && [$mterm getSigType] in $types} {
      return 1
    }
  }
  return 0
}

proc output_function {master} {
  if {[info exists ::functions($master)]} {
    return $::functions($master)
  }
  set result {}
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] > 0} {
    foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
      if {[get_property $pin direction] eq "output"} {
        lappend result [get_property $pin name] [string map {" " "" ( "" ) ""} [get_property $pin function]]
      }
    }
  }
  set ::functions($master) $result
  return $result
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }
}

# The polarity of a single-input cell: 1 for a buffer, -1 for an inverter,
# 0 for anything else.
proc polarity {inst} {
  set inputs [input_iterms $inst]
  set function [output_function [[$inst getMaster] getName]]
  if {[llength $inputs] != 1 || [llength $function] != 2} {
    return 0
  }
  set pin [[[lindex $inputs 0] getMTerm] getName]
  switch -- [lindex $function 1] "$pin" {return 1} "!$pin" {return -1}
  return 0
}

proc is_and2 {inst} {
  set inputs [lmap iterm [input_iterms $inst] {[$iterm getMTerm] getName}]
  set function [output_function [[$inst getMaster] getName]]
  return [expr {[llength $inputs] == 2 && [llength $function] == 2
    && [lsort [split [lindex $function 1] *]] eq [lsort $inputs]}]
}

proc readers {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Repair may put buffers or pairs of inverters between the isolation signal
# and the clamps.
proc reaches_through_repeaters {net target} {
  set sign 1
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $target} {
      return [expr {$sign == 1}]
    }
    set output [driver $net]
    if {$output eq ""} {
      return 0
    }
    set step [polarity [$output getInst]]
    if {$step == 0} {
      return 0
    }
    set sign [expr {$sign * $step}]
    set net [[lindex [input_iterms [$output getInst]] 0] getNet]
  }
  return 0
}

# Ports and registers in the fan-in of a net, through logic alone.
proc cone_sources {net} {
  set sources {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [plain [$bterm getName]]
      }
    }
    set output [driver $net]
    if {$output eq ""} continue
    set inst [$output getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend sources [plain [$inst getName]]
      continue
    }
    foreach input [input_iterms $inst] {
      lappend nets [$input getNet]
    }
  }
  return [lsort -unique $sources]
}

# OBJECTS
set domains [dict create]
set supply_ports {}
set supply_nets {}
set port_states [dict create]
set pst_supplies [dict create]
set strategies [dict create]
set clamps [dict create]
foreach command $commands {
  set name [lindex $command 0]
  set object [lindex $command 1]
  set domain [option $command -domain]
  if {$domain ne "" && ![dict exists $domains $domain]} {
    fail "$name $object: no domain $domain"
  }
  switch $name {
    create_power_domain {
      dict set domains $object [option $command -elements]
      foreach element [option $command -elements] {
        if {$element ne "." && [$block findInst $element] eq "NULL"} {
          fail "domain $object: no instance $element"
        }
      }
    }
    create_supply_port {
      lappend supply_ports $object
    }
    create_supply_net {
      lappend supply_nets $object
    }
    connect_supply_net {
      if {$object ni $supply_nets} {
        fail "connect_supply_net: no supply net $object"
      }
      foreach port [option $command -ports] {
        if {$port ni $supply_ports && ![find_pin $port {POWER GROUND}]} {
          fail "connect_supply_net $object: no supply port $port"
        }
      }
    }
    set_domain_supply_net {
      if {![dict exists $domains $object]} {
        fail "set_domain_supply_net: no domain $object"
      }
      foreach key {-primary_power_net -primary_ground_net} {
        if {[option $command $key] ni $supply_nets} {
          fail "set_domain_supply_net $object: no supply net [option $command $key]"
        }
      }
    }
    set_isolation {
      if {"-update" ni $command} {
        dict set strategies $object [dict create domain $domain signal "" sense high clamp_value 0 \
          elements {} applies_to "" off [expr {"-no_isolation" in $command}]]
      } elseif {![dict exists $strategies $object]} {
        fail "isolation $object: update of an unknown strategy"
        continue
      }
      foreach {key field} {-isolation_signal signal -isolation_sense sense -clamp_value clamp_value
                           -elements elements -applies_to applies_to} {
        if {$key in $command} {
          dict set strategies $object $field [option $command $key]
        }
      }
      set signal [option $command -isolation_signal]
      if {$signal ne "" && [$block findNet $signal] eq "NULL"} {
        fail "isolation $object: no net $signal"
      }
      set supply [option $command -isolation_supply]
      if {$supply ne "" && ![dict exists $domains [lindex [split $supply .] 0]]} {
        fail "isolation $object: no supply set $supply"
      }
      set strategy_domain [dict get $strategies $object domain]
      foreach element [option $command -elements] {
        if {![find_pin $element SIGNAL]} {
          fail "isolation $object: no pin $element"
        } elseif {[file dirname $element] ni [dict get $domains $strategy_domain]} {
          fail "isolation $object: $element is outside $strategy_domain"
        }
      }
      foreach pair [option $command -instance] {
        lassign $pair cell port
        if {[$block findInst $cell] eq "NULL"} {
          fail "isolation $object: no cell $cell"
        }
        if {![find_pin $port SIGNAL]} {
          fail "isolation $object: no pin $port"
        }
        if {[dict exists $clamps $port]} {
          fail "isolation $object: $port has a second clamp $cell"
        }
        dict set clamps $port [list $cell $object]
      }
    }
    add_port_state {
      if {$object ni $supply_ports} {
        fail "add_port_state: no supply port $object"
      }
      foreach {key value} [lrange $command 2 end] {
        if {$key eq "-state"} {
          dict lappend port_states $object [lindex $value 0]
        }
      }
    }
    create_pst {
      dict set pst_supplies $object [option $command -supplies]
    }
    add_pst_state {
      set pst [option $command -pst]
      set states [option $command -state]
      set supplies [expr {[dict exists $pst_supplies $pst] ? [dict get $pst_supplies $pst] : {}}]
      if {[llength $states] != [llength $supplies]} {
        fail "power state $object: [llength $states] states for [llength $supplies] supplies"
      }
      foreach supply $supplies state $states {
        if {![dict exists $port_states $supply] || $state ni [dict get $port_states $supply]} {
          fail "power state $object: $supply has no state $state"
        }
      }
    }
  }
}

# ISOLATION SIGNALS
# Each signal must reach the sources that the make file lists, through
# logic alone.
set signals {}
dict for {strategy fields} $strategies {
  set signal [dict get $fields signal]
  if {[dict get $fields off] || $signal eq "" || $signal in $signals} continue
  lappend signals $signal
  set net [$block findNet $signal]
  if {$net eq "NULL"} continue
  set sources [cone_sources $net]
  note "signal    $signal from [join $sources {, }]"
  foreach source $required_sources {
    set found 0
    foreach name $sources {
      if {$name eq $source || [string first $source $name] == 0} {
        set found 1
      }
    }
    if {!$found} {
      fail "isolation signal $signal does not depend on $source"
    }
  }
}

# CLAMP CELLS
# A clamp is a two-input AND: one input on the lane pin that it isolates,
# the other on its strategy's isolation signal, and its output on a net
# that the top reads. An AND clamps to 0 while that signal is low.
dict for {strategy fields} $strategies {
  if {[dict get $fields off]} continue
  if {[dict get $fields signal] eq ""} {
    fail "isolation $strategy: no isolation signal"
  }
  if {[dict get $fields clamp_value] ne "0" || [dict get $fields sense] ne "low"} {
    fail "isolation $strategy: AND clamps hold 0 while the signal is low, not\
      -clamp_value [dict get $fields clamp_value] -isolation_sense [dict get $fields sense]"
  }
}
set clamp_cells 0
dict for {port entry} $clamps {
  lassign $entry cell strategy
  set inst [$block findInst $cell]
  set lane [$block findInst [file dirname $port]]
  if {$inst eq "NULL" || $lane eq "NULL"} continue
  set fields [dict get $strategies $strategy]
  set signal_net [$block findNet [dict get $fields signal]]
  set pin [$lane findITerm [file tail $port]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "$port: open"
    continue
  }
  if {![is_and2 $inst]} {
    fail "$cell ([[$inst getMaster] getName]) is no two-input AND"
    continue
  }
  set others {}
  set on_pin 0
  foreach input [input_iterms $inst] {
    if {[$input getNet] eq [$pin getNet]} {
      set on_pin 1
    } else {
      lappend others [$input getNet]
    }
  }
  if {!$on_pin || [llength $others] != 1} {
    fail "$cell does not read $port"
    continue
  }
  if {$signal_net eq "NULL" || ![reaches_through_repeaters [lindex $others 0] $signal_net]} {
    fail "$cell is not opened by [dict get $fields signal]"
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
  }] 0]
  set loads 0
  if {[$output getNet] ne "NULL"} {
    set loads [expr {[llength [readers [$output getNet]]] + [llength [[$output getNet] getBTerms]]}]
  }
  if {$loads == 0} {
    fail "$cell drives nothing"
    continue
  }
  incr clamp_cells
}

# LANE OUTPUTS
# Every output pin of every instance in an isolated domain reaches the top
# through the clamp that the UPF names for it, and through nothing else.
set pins 0
dict for {domain elements} $domains {
  set covering {}
  dict for {strategy fields} $strategies {
    if {[dict get $fields domain] eq $domain && ![dict get $fields off]
        && [dict get $fields applies_to] ne "inputs"} {
      lappend covering $strategy
    }
  }
  if {[llength $covering] == 0} continue
  foreach element $elements {
    set inst [$block findInst $element]
    if {$element eq "." || $inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      set port $element/[$mterm getName]
      set bus $element/[regsub {\[[0-9]+\]$} [$mterm getName] ""]
      incr pins
      set owner ""
      foreach strategy $covering {
        set listed [dict get $strategies $strategy elements]
        if {[llength $listed] == 0 || $port in $listed || $bus in $listed} {
          set owner $strategy
        }
      }
      if {$owner eq ""} {
        fail "$port is in no isolation strategy"
        continue
      }
      if {![dict exists $clamps $port] || [lindex [dict get $clamps $port] 1] ne $owner} {
        fail "$port has no clamp in $owner"
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set cell [lindex [dict get $clamps $port] 0]
      foreach reader [readers $net] {
        set reader_inst [$reader getInst]
        if {[plain [$reader_inst getName]] ne $cell} {
          fail "$port reaches [plain [$reader_inst getName]] ([[$reader_inst getMaster] getName]) besides $cell"
        }
      }
      foreach bterm [$net getBTerms] {
        fail "$port reaches the port [$bterm getName] besides $cell"
      }
    }
  }
}
note "clamps: [dict size $clamps] named, $clamp_cells checked, $pins isolated output pins"

# RESULT
note "$upf_file on $netlist: [llength $commands] commands, $taken taken by the tool, [llength $failures] failures"
set channel [open $out_dir/$design.txt w]
puts $channel [join $report_lines \n]
close $channel
if {[llength $failures] > 0} {
  exit 1
}
