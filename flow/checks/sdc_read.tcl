source flow/checks/sdc_timing.tcl

# The written file alone, without the helper or clock_tree_built.
read_sdc $::env(SDC)
report_sdc_timing written_${mode}_$corner
