source flow/checks/sdc_timing.tcl

# CONSTRAINTS AS TIMED
# The helper gives each port budget its reference pin only with the tree
# built. write_sdc then names that pin, so the file needs no helper.
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_sdc_timing original_${mode}_$corner
set written_sdc $check_dir/${design}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $written_sdc

# UNITS
# write_sdc states no units. Its values are in the libraries' units, ps and
# fF, so the line goes in ahead of the first clock, where a reader that
# checks it against its own libraries finds it.
set stream [open $written_sdc r]
set text [read $stream]
close $stream
set count [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]
if {$count != 1} {
  puts stderr "plain constraints: no current_design line in $written_sdc"
  exit 1
}
set stream [open $written_sdc w]
puts -nonewline $stream $text
close $stream
