source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# hold between cfg_clk and core_clk, which the flow's two-corner repair
# leaves alone (flow/gf_rx/clock.tcl), with the one corner that HOLD_CORNER
# names loaded, as sign-off times it
set corner $::env(HOLD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PROJECT_DIR)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
# hold with the kit's delay cells as well (flow/gf_rx/clock.tcl)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set ::clock_tree_built 1
read_sdc $::env(GF_SDC_FILE)

# only the crossings: every other pair was repaired with both corners
set core_side [get_clocks {core_clk lane*_rclk}]
set cfg_side [get_clocks {cfg_clk cfg_clk_o}]
set_false_path -hold -from $core_side -to $core_side
set_false_path -hold -from $cfg_side -to $cfg_side
set_false_path -hold -from [get_clocks lane*_rclk] -to $cfg_side
set_false_path -hold -from $cfg_side -to [get_clocks lane*_rclk]
set_false_path -hold -from [get_ports axi_*]
set_false_path -hold -to [get_ports axi_*]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
set cells [llength [[ord::get_db_block] getInsts]]

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "crossing hold at $corner: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
