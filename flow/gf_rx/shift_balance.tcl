# In mode shift, scan_clk reaches the cfg tree through its clock mux alone,
# without the divider and its lead over the core tree, so the AXI4-Lite
# slave's port registers were clocked 645 ps ahead of the mean over the
# port registers at the first sign-off run (the limit is 500 ps). Delay
# cells ahead of the cfg mux's scan_clk input bring the cfg tree to the
# core tree in this mode; mode func does not pass through that input.
# Sourced by flow/gf_rx/shift_hold.tcl in its slow-corner session.
proc mean_arrival {pattern} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical $pattern] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "shift balance: no clock arrival at $pattern"
  }
  return [expr {$total / $count}]
}

# the port behind a net, through buffers
proc source_port {net depth} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$depth > 32 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {[$input getNet] eq "NULL"} {
    return ""
  }
  return [source_port [$input getNet] [expr {$depth + 1}]]
}

set block [ord::get_db_block]
set scan_pin ""
foreach inst [$block getInsts] {
  if {![string match u_clocks/u_cfg_clock_mux/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [source_port $net 0] eq "scan_clk"} {
      set scan_pin "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$scan_pin eq ""} {
  error "shift balance: no scan_clk input on u_clocks/u_cfg_clock_mux"
}

set delay_cell HB4xp67_ASAP7_75t_L
set core_mean [mean_arrival u_detect/*/CLK]
set cfg_mean [mean_arrival u_axi_slave/*/CLK]
puts "shift balance: core tree [format %.1f $core_mean] ps, cfg tree [format %.1f $cfg_mean] ps at $scan_pin"
set added 0
while {$cfg_mean < $core_mean - 60 && $added < 24} {
  set net [get_nets -of_objects [get_pins $scan_pin]]
  insert_buffer -buffer_cell $delay_cell -net $net -load_pins [get_pins $scan_pin] \
    -buffer_name shift_balance -net_name shift_balance_net
  incr added
  estimate_parasitics -placement
  set cfg_mean [mean_arrival u_axi_slave/*/CLK]
}
puts "shift balance: $added $delay_cell, cfg tree [format %.1f $cfg_mean] ps"
report_slews [get_pins $scan_pin]
