# each SRAM clock pin joins the leaf net of the nearest register that shared
# its clock net
set block [ord::get_db_block]
foreach {name flops} $::sram_clocks {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach {flop pin} [concat {*}$flops] {
    lassign [[$block findInst $flop] getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $flop
      set best_pin $pin
      set nearest $distance
    }
  }
  set leaf [[[$block findInst $best] findITerm $best_pin] getNet]
  $iterm connect $leaf
  puts "sram clock: $name on [$leaf getName] with $best, [expr {$nearest / 1000.0}] um away"
}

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
