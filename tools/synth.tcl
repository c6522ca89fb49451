# SETTINGS FROM THE MAKEFILE
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the time unit (ps), so the macros' views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
set rtl_options {}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)

# ISOLATION CLAMPS
# The top's UPF names each clamp's gates and pass net. The clamp module is
# built alone with the ports of the text, so that no logic crosses into it,
# and the flat netlist writes its cells under the instance's path
# (u_relay0.u_clamp_upper._004_). One name keeps the module in every
# instance, and the lane, which has no clamp, passes it over.
set_keep_hierarchy -ports -as_named {u_relay0.u_clamp_upper/pass}

# REGISTERS
# Registers keep their names, polarity and number, so that sign-off's RTL
# check and the equivalence check pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL instantiates stay, also where an enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# The pass nets keep their names for the UPF's isolation signal. They get no
# buffers here, and layout buffers them.
set pass_nets [get_nets -quiet u_relay*.u_clamp_*/pass]
if {[llength $pass_nets] > 0} {
  set_dont_touch $pass_nets
}

# BUILD
synthesize -seed 0 -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# NETLIST AND CHECK INPUTS
write_netlist -flat -paths $out/$top.v
write_register_record $out/$top.registers.tsv
write_reference -findings $out/$top.ref_findings.txt $out/$top.ref.v
