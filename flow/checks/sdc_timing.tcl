set_thread_count $::env(THREADS)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set corner $::env(CORNERS)
set mode $::env(MODE)
set design $::env(DESIGN)

# DESIGN AND WIRES
# The extracted wires are read before the constraints, as sign-off does, so
# that the helper measures the clock tree on them.
define_corners $corner
foreach lib $::env(LIBS_$corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_INPUT)
read_spef -corner $corner $::env(SPEF)

# SLACK
# The worst setup and hold slack through every input and at every endpoint,
# with the totals and the count of unconstrained endpoints.
proc slack_value {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

proc report_sdc_timing {stem} {
  global check_dir
  set table [open $check_dir/$stem.tsv w]
  puts $table "kind\tpin\tsetup_ps\thold_ps"
  foreach kind {input endpoint} pins [list [all_inputs] [sta::endpoints]] {
    foreach pin $pins {
      puts $table "$kind\t[get_full_name $pin]\t[slack_value $pin slack_max]\t[slack_value $pin slack_min]"
    }
  }
  close $table

  check_setup -verbose -unconstrained_endpoints > $check_dir/${stem}_unconstrained.txt
  set handle [open $check_dir/${stem}_unconstrained.txt]
  set text [read $handle]
  close $handle
  set unconstrained 0
  if {[string trim $text] ne ""
      && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
    error "sdc timing: unread check_setup report in ${stem}_unconstrained.txt"
  }

  set summary [open $check_dir/$stem.txt w]
  puts $summary "setup_wns_ps [format %.3f [sta::worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.3f [sta::total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.3f [sta::worst_slack -min]]"
  puts $summary "hold_tns_ps [format %.3f [sta::total_negative_slack -min]]"
  puts $summary "endpoints [sta::endpoint_count]"
  puts $summary "unconstrained_endpoints $unconstrained"
  close $summary
}
