# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(GF_SDC_FILE)
estimate_parasitics -placement

# the tree as built
report_clock_skew -setup
report_clock_min_period
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -format full_clock_expanded -digits 1

repair_timing_helper -setup

# Hold with the kit's delay cells, which the platform's list bars (*xp*):
# with buffers alone, the inputs from the top took 1,484 hold buffers in the
# north-west corner, whose global route then overflowed.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
