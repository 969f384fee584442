source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# With both corners loaded, the divided cfg_clk takes the slow corner's
# latency up to its divider at the fast corner too, and the repair then
# mends hold misses that sign-off, one corner at a time, does not see. Each
# session therefore loads the one corner that HOLD_CORNER names, fast first.
set corner $::env(HOLD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PROJECT_DIR)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
# hold with the kit's delay cells as well (flow/gf_rx/clock.tcl)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# shift mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(GF_SHIFT_SDC_FILE)
estimate_parasitics -placement
if {$corner eq "slow"} {
  source $::env(PROJECT_DIR)/flow/gf_rx/shift_balance.tcl
}
report_worst_slack -min
report_tns -min
set cells [llength [[ord::get_db_block] getInsts]]

# The fast session cannot see setup at the slow corner. Only the chains'
# own paths should need buffers here, since the functional ports keep
# sign-off's budget and the crossings' D pins are excepted.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift hold at $corner: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
