upf_version 2.1

# DOMAINS
create_power_domain PD_TOP -elements {.}
create_power_domain PD_LANES -elements {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

# SUPPLY PORTS
create_supply_port VDD
create_supply_port VDD_DEC
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_DEC
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_DEC -ports VDD_DEC
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_LANES -primary_power_net VDD_DEC -primary_ground_net VSS

# LANE SUPPLY PINS
# Each lane is hardened with its own UPF (pld_lane.upf) and stands here as a
# macro, whose VDD and VSS pins take the switched rail and the shared ground.
connect_supply_net VDD_DEC -ports {u_lane0/VDD u_lane1/VDD u_lane2/VDD u_lane3/VDD
                                   u_lane4/VDD u_lane5/VDD u_lane6/VDD u_lane7/VDD}
connect_supply_net VSS -ports {u_lane0/VSS u_lane1/VSS u_lane2/VSS u_lane3/VSS
                               u_lane4/VSS u_lane5/VSS u_lane6/VSS u_lane7/VSS}

# ISOLATION
# The clamps already stand in the netlist, so no cell is inserted. Each
# lane's outputs enter the spine through one clamp of its relay station, an
# AND gate on VDD for every bit, which passes the lane's value while the
# clamp's pass net is high (pass = ~clamp_enable | scan_mode). The clamps
# therefore hold 0 while the sequencer's clamp enable is set outside scan
# mode, and scan shift needs VDD_DEC on. Names are those of the final
# netlist, where synthesis writes each clamp's cells and pass net under the
# path of its instance (u_relay0.u_clamp_upper.pass).
set lane_outputs {res_valid res_count res_data res_half busy scan_out}
foreach column {0 1 2 3} {
  foreach {lane half} [list $column upper [expr {$column + 4}] lower] {
    set_isolation iso_lane$lane -domain PD_LANES -applies_to outputs \
      -elements [lmap port $lane_outputs {string cat u_lane$lane/$port}] -clamp_value 0 \
      -isolation_signal u_relay$column.u_clamp_$half.pass -isolation_sense low -location parent
  }
}

# The top holds every lane input at 0 while the rail is off.
set_isolation iso_lane_inputs -domain PD_LANES -applies_to inputs -no_isolation

# LEVEL SHIFTERS
set_level_shifter ls_lanes -domain PD_LANES -applies_to both -no_shift

# POWER STATES
# The three voltages are those of the slow, typical and fast corners.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_DEC -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst pst_engine -supplies {VDD VDD_DEC VSS}
add_pst_state run -pst pst_engine -state {ON ON GND}
add_pst_state lanes_off -pst pst_engine -state {ON OFF GND}

# EXISTING CLAMPS
# A clamp gates the bits of its lane in this order. Synthesis numbers its
# gates in the same order from _004_ on, after the inverter and the OR gate
# that make the pass net, and layout keeps them. The pairs go into an update
# at the end, so that a reader without -instance still takes the rest of
# the file.
set clamp_bits [list res_valid]
foreach {bus width} {res_count 3 res_data 128} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend clamp_bits $bus\[$bit\]
  }
}
lappend clamp_bits res_half busy
for {set bit 0} {$bit < 8} {incr bit} {
  lappend clamp_bits scan_out\[$bit\]
}
foreach column {0 1 2 3} {
  foreach {lane half} [list $column upper [expr {$column + 4}] lower] {
    set pairs {}
    set gate 4
    foreach port $clamp_bits {
      lappend pairs [list [format u_relay%d.u_clamp_%s._%03d_ $column $half $gate] u_lane$lane/$port]
      incr gate
    }
    set_isolation iso_lane$lane -domain PD_LANES -update -isolation_supply PD_TOP.primary -instance $pairs
  }
}
