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

# The divider register takes its clock from the core clock mux, ahead of the
# register tree, because cfg_clk comes one register and its own tree later
# than its source and would otherwise trail core_clk by that much.
set mux_out ""
foreach inst [$block getInsts] {
  if {[string match u_clocks/u_core_clock_mux/* [$inst getName]] && ![string match *buf* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set out_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $out_net ne "NULL"} {
        # the mux's last gate drives the root
        foreach load [$out_net getITerms] {
          if {![string match u_clocks/u_core_clock_mux/* [[$load getInst] getName]]} {
            set mux_out $out_net
            set mux_gate $inst
          }
        }
      }
    }
  }
}
set divider [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] u_clocks/divide_q*] 0]
if {$mux_out eq "" || $divider eq ""} {
  error "clock: core clock mux or divider register not found"
}
set divider_clock [[$block findInst $divider] findITerm CLK]
$divider_clock disconnect
$divider_clock connect $mux_out
puts "clock: $divider clocked from [$mux_out getName]"

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(GF_SDC_FILE)
estimate_parasitics -placement

# two buffers, beside the mux and half-way, drive the wire to the divider,
# which the mux alone drove with 153 ps of slew at the first sign-off run
# (the divider sat 98 um from the mux in that run)
set dbu [$block getDbUnitsPerMicron]
lassign [$mux_gate getLocation] mx my
lassign [[$block findInst $divider] getLocation] dx dy
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$mux_out getName]] \
  -load_pins [get_pins $divider/CLK] -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]] \
  -buffer_name divider_clock_buffer -net_name divider_clock
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$divider_clock getNet] getName]] \
  -load_pins [get_pins $divider/CLK] -location [list [expr {($mx + $dx) / 2.0 / $dbu}] [expr {($my + $dy) / 2.0 / $dbu}]] \
  -buffer_name divider_clock_repeater -net_name divider_clock_far
estimate_parasitics -placement

# With both corners loaded, the divided cfg_clk and the forwarded cfg_clk_o
# take the slow corner's latency up to the divider at the fast corner too,
# which shows the paths between cfg_clk and core_clk and the AXI4-Lite ports
# some 300 ps of hold miss that sign-off, one corner at a time, does not see
# (4,545 hold buffers in a trial). The flow leaves their hold alone here and
# in later stages, which read the constraints written after this step;
# flow/gf_rx/crossing_hold.tcl repairs the crossings' hold one corner a
# session, and sign-off reads the constraints without these lines.
set_false_path -hold -from [get_ports axi_*]
set_false_path -hold -to [get_ports axi_*]
set_false_path -hold -from [get_clocks {cfg_clk cfg_clk_o}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {cfg_clk cfg_clk_o}]

# the tree as built
report_clock_skew -setup
report_clock_min_period
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -format full_clock_expanded -digits 1

repair_timing_helper -setup

# hold with the kit's delay cells, which the platform's list bars (*xp*)
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
