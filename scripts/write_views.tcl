set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_ODB)

# one corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# a placed block gets a clock tree of the flow's kind in this session alone,
# since the views would otherwise carry the unbuffered clock nets' delay
source $::env(SET_RC_TCL)
if {[string match *3_place* $::env(VIEW_ODB)]} {
  read_sdc $::env(GF_SDC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
  sta::clear_sta
}

# the view is written without the SDC's drivers, which would otherwise be
# counted into every arc
set ::block_views 1
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_PINS_FREE) ::env(PORT_HOLD_MARGIN)
read_sdc $::env(GF_SDC_FILE)

# the view describes mode func, in which scan_en holds the chains, so the
# scan inputs get no arcs; rst_n keeps its arcs on core_clk alone, since the
# partition bounds the assertion of its lane resets itself
set_false_path -from [get_ports scan_in*]
set_false_path -from [get_ports rst_n] -to [get_clocks lane*_rclk]
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
