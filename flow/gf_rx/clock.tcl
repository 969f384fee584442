set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a buffered trunk through the points, ending at the mux input and at one
# buffer between each pair of partition pins (x and pin, west to east)
proc build_trunk {prefix source points mux_input pins band_y} {
  set block [ord::get_db_block]
  set net $source
  set index 0
  foreach point $points {
    set trunk_net [odb::dbNet_create $block $prefix$index]
    $trunk_net setSigType CLOCK
    place_buffer BUFx12f_ASAP7_75t_L ${prefix}_buffer$index $net $trunk_net {*}$point
    set net $trunk_net
    incr index
  }
  $mux_input connect $net
  set pins [lsort -integer -index 0 $pins]
  foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
    set branch [odb::dbNet_create $block ${prefix}_$side]
    $branch setSigType CLOCK
    place_buffer BUFx12f_ASAP7_75t_L ${prefix}_buffer_$side $net $branch $x $band_y
    foreach entry $pair {
      [lindex $entry 1] connect $branch
    }
  }
}

# core_clk trunk
# Repeaters that the builder put between the port and the core clock mux give
# way to a trunk up the west edge and along the north band to the middle of
# the partition row. There it feeds the mux, and through one buffer for each
# half of the row, the four partition clock pins.
set port_net [[$block findBTerm core_clk] getNet]
set net $port_net
set repeaters {}
while 1 {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set load_inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$load_inst getMaster] getName]]} {
    break
  }
  lappend repeaters $load_inst
  set net [[$load_inst findITerm Y] getNet]
}
if {[llength $loads] != 1 || ![string match u_clocks/u_core_clock_mux/* [[[lindex $loads 0] getInst] getName]]} {
  error "clock trunk: the port's net does not end at the core clock mux"
}
set mux_input [lindex $loads 0]
$mux_input disconnect
foreach inst $repeaters {
  set out [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$out ne $port_net} {
    odb::dbNet_destroy $out
  }
}

# the path: from the port north past the accumulator stack, then east
# along the band above the partition row, with a buffer at most 90 um apart.
# BUFx12f at 90 um took 63 ps off the partition pins against BUFx12 at 70 um
# in a trial.
lassign $::trunk_middle middle_x band_y
set start_x [expr {[[$block getCoreArea] xMin] + $dbu}]
set port_y [[[$block findBTerm core_clk] getBBox] yCenter]
set points [list [list $start_x $port_y] [list $start_x $band_y]]
set spans [expr {int(ceil(($middle_x - $start_x) / (90.0 * $dbu)))}]
for {set i 1} {$i <= $spans} {incr i} {
  lappend points [list [expr {$start_x + ($middle_x - $start_x) * $i / double($spans)}] $band_y]
}
set pins {}
foreach name $::partition_clocks {
  set iterm [[$block findInst $name] findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $x $iterm]
}
build_trunk core_trunk $port_net $points $mux_input $pins $band_y
puts "clock trunk: [llength $repeaters] repeaters removed, [llength $points] trunk buffers to [expr {$middle_x / double($dbu)}] um, 2 branch buffers"

# scan_clk trunk
# In mode shift every register takes scan_clk through the muxes that core_clk
# passes in func, so scan_clk must reach the partition pins and the core mux
# when core_clk does. Left to placement repair it was a chain of data buffers
# that reached u_chan0 at 193 ps and the core mux at 507 ps at SS in the run
# of a882e62. It gets a trunk beside core_clk's, with its buffers at the same
# places along the band. The cfg mux keeps its input at the port buffer,
# where flow/gf_rx/shift_balance.tcl balances it.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set port_loads [lmap iterm [$scan_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "scan trunk: the scan_clk port does not end at one input buffer"
}
set scan_source [[$port_buffer findITerm Y] getNet]
set scan_loads {}
set repeaters {}
set nets [list $scan_source]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match u_clocks/u_cfg_clock_mux/* [$inst getName]]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend repeaters $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend scan_loads $iterm
    }
  }
}
set scan_mux_input ""
set scan_pins {}
foreach iterm $scan_loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "gf_chan"} {
    lassign [$iterm getAvgXY] found x y
    lappend scan_pins [list $x $iterm]
  } elseif {[string match u_clocks/u_core_clock_mux/* [$inst getName]]} {
    set scan_mux_input $iterm
  } else {
    error "scan trunk: scan_clk also drives [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $scan_pins] != 4 || $scan_mux_input eq ""} {
  error "scan trunk: expected 4 partition pins and the core mux, found [llength $scan_pins] and '$scan_mux_input'"
}
foreach iterm $scan_loads {
  $iterm disconnect
}
foreach inst $repeaters {
  set out [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

set scan_y [[[$block findBTerm scan_clk] getBBox] yCenter]
set scan_band [expr {$band_y + 2 * $dbu}]
set scan_points [list [list $start_x $scan_y] [list $start_x $scan_band]]
foreach point [lrange $points 2 end] {
  lappend scan_points [list [lindex $point 0] $scan_band]
}
build_trunk scan_trunk $scan_source $scan_points $scan_mux_input $scan_pins $scan_band
puts "scan trunk: [llength $repeaters] repeaters removed, [llength $scan_points] trunk buffers, 2 branch buffers"

# trunk wires at double spacing, and the clock's trunk and tree nets from M5
# up: the core trunk had no rule, lay on M4 and partly on M2, and its stages
# took 39 to 83 ps each in the run of a882e62. The wires keep the layers'
# own width: the kit's width table allows 0.024, 0.12 um and up on M4 and
# M5 and 0.032, 0.16 um and up on M6 and M7, and at double width (0.048 and
# 0.064 um) the trial of 87aa42a ended its detailed route's 15th iteration
# with 162 'Rect Only' violations on the trunk nets alone. At global route
# from that trial's tree the spacing alone brings the partition pins to 323
# to 353 ps at SS, against 268 to 288 ps at double width
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach trunk [$block getNets] {
  if {[string match core_trunk* [$trunk getName]] || [string match scan_trunk* [$trunk getName]]} {
    assign_ndr -ndr clock_trunk -net [$trunk getName]
  }
}
set_routing_layers -clock M5-M7

# Each SRAM clock pin gets a buffer of its own beside the pin, on the net
# that drives the leaf buffer nearest to it among the leaves of the registers
# that shared its clock net, so that it sits as deep in the tree as those
# registers. Hung on a leaf net, the correlation SRAMs' pins were up to 56 um
# from its register and saw 110 ps of slew at TT at the second sign-off run.
set index 0
foreach {name flops} $::sram_clocks {
  set sram [$block findInst $name]
  set iterm [$sram findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach {flop pin} [concat {*}$flops] {
    set leaf [[[$block findInst $flop] findITerm $pin] getNet]
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $driver
        set nearest $distance
      }
    }
  }
  set leaf_buffer [$best getInst]
  if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
    set parent [[$leaf_buffer findITerm A] getNet]
  } else {
    set parent [$best getNet]
  }
  set box [$sram getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set bx [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set bx [expr {[$box xMax] + $dbu}]
  }
  set sram_net [odb::dbNet_create $block sram_clock$index]
  $sram_net setSigType CLOCK
  place_buffer BUFx12_ASAP7_75t_L sram_clock_buffer$index $parent $sram_net $bx $y
  $iterm connect $sram_net
  puts "sram clock: $name on its own buffer from [$parent getName], leaf buffer [$leaf_buffer getName] [expr {$nearest / double($dbu)}] um away"
  incr index
}

# A clock gate far from its driver gets repeaters on the way, at most 100 um
# apart. The builder puts the four gates on a tree of their own across the
# die, and the wire to u_combine/u_even/u_gate drew 0.53 ns of slew at the
# second sign-off run. Closer repeaters delay the gated branches behind the
# balance that the builder made (three BUFx12 on 183 um added 100 ps and
# 56 ps of setup miss at the decoder port in a trial).
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found dx dy
    }
  }
  lassign [$clock_pin getAvgXY] found x y
  set run_x [expr {abs($x - $dx)}]
  set length [expr {$run_x + abs($y - $dy)}]
  set count [expr {int(ceil($length / (100.0 * $dbu))) - 1}]
  if {$count < 1} {
    continue
  }
  $clock_pin disconnect
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count + 1)}]
    set step_x [expr {min($along, $run_x)}]
    set px [expr {$x > $dx ? $dx + $step_x : $dx - $step_x}]
    set py [expr {$y > $dy ? $dy + $along - $step_x : $dy - $along + $step_x}]
    set repeater_net [odb::dbNet_create $block gate_clock$index]
    $repeater_net setSigType CLOCK
    place_buffer BUFx12f_ASAP7_75t_L gate_clock_buffer$index $net $repeater_net $px $py
    set net $repeater_net
    incr index
  }
  $clock_pin connect $net
  puts "clock gate: [$inst getName] [expr {$length / double($dbu)}] um from its driver, $count repeaters"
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

# The divider's output inverter drives the wire to the cfg clock mux beside
# the AXI4-Lite slave. At INVx1 it gave 250 ps of slew on cfg_clk in a trial.
foreach iterm [[$block findInst $divider] getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach load [[$iterm getNet] getITerms] {
    set inverter [$load getInst]
    if {[regexp {^INVx[0-9]+_(ASAP7_75t_[A-Z]+)$} [[$inverter getMaster] getName] -> suffix]} {
      $inverter swapMaster [[ord::get_db] findMaster INVx4_$suffix]
      puts "clock: [$inverter getName] on the divider's output now INVx4_$suffix"
    }
  }
}

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(GF_SDC_FILE)
estimate_parasitics -placement

# two buffers, beside the mux and half-way, drive the wire to the divider,
# which the mux alone drove with 153 ps of slew at the first sign-off run
# (the divider sat 98 um from the mux in that run)
lassign [$mux_gate getLocation] mx my
lassign [[$block findInst $divider] getLocation] dx dy
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$mux_out getName]] \
  -load_pins [get_pins $divider/CLK] -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]] \
  -buffer_name divider_clock_buffer -net_name divider_clock
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$divider_clock getNet] getName]] \
  -load_pins [get_pins $divider/CLK] -location [list [expr {($mx + $dx) / 2.0 / $dbu}] [expr {($my + $dy) / 2.0 / $dbu}]] \
  -buffer_name divider_clock_repeater -net_name divider_clock_far
estimate_parasitics -placement

# Leaves: the global router keeps a clock net on the clock layers (M4 to M7,
# the platform's MIN_CLK_ROUTING_LAYER) only while none of its loads is a
# register or a clock gate; a net with one such load is routed as a leaf, on
# the signal layers from M2. In the run of c47fa11 the long leaf nets lay
# mostly on M2 and M3: 112 of the divider clock's 116 um, 103 of 120 um of a
# register leaf whose last flop sat 76 um from its buffer (108 ps of
# clock-pin slew at TT), 58 of 171 um of the wire to the clock gate of
# u_combine/u_even. A clock net whose pins span more than the reach below and
# that has such loads gets a buffer beside each of them (loads within a few
# um of each other share one), so that the long wire is a trunk and only
# short leaves remain. On that run's tree, at global route, this put 16
# buffers on 9 nets and took the worst clock-pin slew at SS from 144.4 to
# 28.4 ps.
set reach [expr {40 * $dbu}]
set cluster [expr {8 * $dbu}]
set added 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set leaves {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend leaves $iterm
  }
  if {$driver eq "" || ![llength $leaves]} {
    continue
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length <= $reach} {
    continue
  }
  # leaves in groups: each joins the first group whose first member is
  # within the cluster distance
  set groups {}
  foreach iterm $leaves {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i 0] gx gy
      if {abs($x - $gx) + abs($y - $gy) <= $cluster} {
        lset groups $i 1 [concat [lindex $groups $i 1] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group at members
    lassign $at x y
    set leaf_net [odb::dbNet_create $block clock_leaf$added]
    $leaf_net setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    place_buffer BUFx12_ASAP7_75t_L clock_leaf_buffer$added $net $leaf_net $x $y
    incr added
  }
  incr nets
  puts [format "clock leaves: %s, %.1f um, %d loads in %d groups" [$net getName] [expr {$length / double($dbu)}] \
    [llength $leaves] [llength $groups]]
}
puts "clock leaves: $added buffers on $nets nets"
estimate_parasitics -placement

# Balance: the top's registers come later than the partition pins by the
# partition's own tree, the mean of the earliest and latest register in its
# timing view, through buffers ahead of the core clock mux. The test inputs
# are held for the measure, as at sign-off.
set view [lsearch -inline $::env(SLOW_LIB_FILES) *gf_chan_slow.lib]
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp {pin\("core_clk"\)(.*?)pin\(} $text -> clock_pin]
    || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> view_early]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> view_late]} {
  error "clock balance: no clock tree latency for core_clk in $view"
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set_case_analysis 0 [get_ports {scan_mode scan_en}]
set top_clocks [lmap pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(gf_chan|fakeram|ICG)} $master] || [string match u_clocks/divide_q* [get_full_name $pin]]} continue
  set pin
}]
set partition_pins [get_pins u_chan*/core_clk]
set target [expr {[mean_latency $partition_pins] + ($view_early + $view_late) / 2.0}]
set top_mean [mean_latency $top_clocks]
puts [format "clock balance: partition pins %.1f ps, view %.1f to %.1f ps, top registers %.1f ps, target %.1f ps" \
  [mean_latency $partition_pins] $view_early $view_late $top_mean $target]
lassign [$mux_input getAvgXY] found mx my
set added 0
while {$top_mean < $target - 12 && $added < 16} {
  set delay_net [odb::dbNet_create $block core_clock_delay$added]
  $delay_net setSigType CLOCK
  place_buffer BUFx12_ASAP7_75t_L core_clock_delay_buffer$added [$mux_input getNet] $delay_net [expr {$mx - 2 * $dbu}] $my
  $mux_input disconnect
  $mux_input connect $delay_net
  incr added
  estimate_parasitics -placement
  set top_mean [mean_latency $top_clocks]
}
unset_case_analysis [get_ports {scan_mode scan_en}]
puts [format "clock balance: %d buffers ahead of the mux, top registers %.1f ps, partition pins %.1f ps" \
  $added $top_mean [mean_latency $partition_pins]]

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
