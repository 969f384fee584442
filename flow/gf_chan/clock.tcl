# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(GF_SDC_FILE)
estimate_parasitics -placement

# the tree as built
report_clock_skew -setup
report_clock_min_period
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -format full_clock_expanded -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
