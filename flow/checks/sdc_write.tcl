source flow/checks/sdc_timing.tcl

# CONSTRAINTS AS TIMED
# The helper gives each port budget its reference pin only with the tree
# built. write_sdc then names that pin, so the file needs no helper.
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_sdc_timing original_${mode}_$corner
write_sdc -no_timestamp -digits 4 $check_dir/${design}_${mode}_$corner.sdc
