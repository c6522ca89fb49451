set ::clock_tree_built 1
source flow/common/open_corners.tcl

# One corner and one mode a session, as sign-off times them.
set corner [lindex $corners 0]
set mode $::env(MODE)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir

# PARASITICS
# A routed level reads its extracted SPEF. A database from before routing
# is timed on placement estimates, and the report says so.
if {$::env(SPEF) ne ""} {
  read_spef -corner $corner $::env(SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# REGISTER ARRIVALS
# Each clock pin's arrival is the middle of its early and late arrival, as
# the port register window counts it.
set arrivals [open $check_dir/arrivals_${mode}_$corner.tsv w]
puts $arrivals "clock\tpin\tkind\tarrival_ps"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "flop"}]
    puts $arrivals "$clock_name\t[get_full_name $pin]\t$kind\t[format %.2f [expr {($early + $late) / 2.0}]]"
  }
}
close $arrivals

# CLOCK TREE PINS
# The tree is walked from each clock port through buffers, inverters and
# clock gates down to the clock pins of registers, macros and lanes.
set block [ord::get_db_block]
set tree_pins {}
set visited {}
set nets {}
foreach port_name {clk pm_clk} {
  set bterm [$block findBTerm $port_name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
    lappend tree_pins [list $port_name port $port_name]
  }
}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend tree_pins [list $pin_name driver [$master getName]]
      continue
    }
    if {![$iterm isInputSignal]} continue
    if {[$master isBlock]} {
      lappend tree_pins [list $pin_name macro [$master getName]]
    } elseif {[string match ICG* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lappend tree_pins [list $pin_name gate [$master getName]]
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[$master isSequential]} {
      lappend tree_pins [list $pin_name register [$master getName]]
    } else {
      lappend tree_pins [list $pin_name buffer [$master getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# SLEWS
# The limit of each pin is looked up in Liberty afterwards, so only the
# slew and the cell are written here.
set slews [open $check_dir/slews_${mode}_$corner.tsv w]
puts $slews "pin\tkind\tcell\tslew_ps"
foreach entry $tree_pins {
  lassign $entry pin_name kind cell
  if {$kind eq "port"} {
    set pin [get_ports $pin_name]
  } else {
    set pin [get_pins $pin_name]
  }
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    set slew [format %.2f $slew]
  } else {
    set slew none
  }
  puts $slews "$pin_name\t$kind\t$cell\t$slew"
}
close $slews

# PORT REGISTERS OF THE TOP
set port_faults {}
if {$::env(DESIGN) eq "pld_top"} {
  source flow/top/port_clock.tcl
  set port_faults [report_port_clocks $check_dir/port_clock_${mode}_$corner.txt $::env(PORT_WINDOW_PS)]
}

set summary [open $check_dir/session_${mode}_$corner.txt w]
puts $summary "parasitics $parasitics"
puts $summary "tree_pins [llength $tree_pins]"
puts $summary "port_faults [llength $port_faults]"
close $summary
puts "clock check: $::env(DESIGN) $mode at $corner, [llength $tree_pins] tree pins, [llength $port_faults] port faults"
