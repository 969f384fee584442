source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PROJECT_DIR)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
# hold with the kit's delay cells as well (flow/gf_chan/clock.tcl)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# shift mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(GF_SHIFT_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# The flow repairs mode func alone. Shift mode times the scan ports against
# scan_clk's mean arrival over every tree, so the ports into the core tree
# need their hold repaired here.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
