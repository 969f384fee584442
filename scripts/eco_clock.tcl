source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(PROJECT_DIR)/scripts/eco_legalize.tcl
source $::env(PROJECT_DIR)/scripts/eco_names.tcl

# Clock session of the ECO round, ahead of its timing repairs, on the routed
# database, at the typical corner, where sign-off judges clock-pin slew, with
# the probe's constraints and parasitics: each register clock pin over the
# probe's limit less a margin gets a clock buffer of its own beside it, on
# the same net, so that the long wire ends at a buffer input. In the run of
# c47fa11 a register 76 um from its leaf buffer, joined mostly on M2, saw
# 108 ps at TT (limit 60), and the divider's clock pin 68.5 ps. The cells
# added go to the round's list of touched objects; the route session routes
# every net again, and the timing repairs that follow take up the buffers'
# delay.
#
# Port skew is not repaired here. Moving the late head of scan chain 16
# (u_combine/u_even/add_old_q[114], 65 ps from the mean at TT) to an earlier
# buffer of its gated branch was tried on that run's database: the only
# buffer within 60 um came 22 ps earlier at its output, and the 34 um of new
# wire would have given most of it back.
set probe $::env(ECO_PROBE)
set stream [open $::env(ECO_PROBE_LOG)]
set log [read $stream]
close $stream

foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
set database $::env(RESULTS_DIR)/6_1_fill.odb
read_db $database
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/set_rc.tcl
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $probe/timing/func/TT/effective.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set spef $probe/parasitics/TT.spef
set renamed [plain_names]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
check_annotation $::env(ECO_TOUCHED)
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [open $::env(ECO_TOUCHED) a]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock-pin slew: the limit from the probe, less a margin for the new route
set limit ""
if {![regexp -line {fail slew/[a-z]+/TT: [0-9.]+ ps \(at most ([0-9.]+)\)} $log -> limit]} {
  error "eco clock: the probe names no clock-pin slew miss at TT"
}
set buffered 0
set ceiling [expr {($limit - 10.0) / 1e3}]
set over {}
foreach sta_pin [all_registers -clock_pins] {
  set clock_pin [sta::sta_to_db_pin $sta_pin]
  if {[[[$clock_pin getInst] getMaster] isBlock]} {
    continue
  }
  set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
  if {$slew > $ceiling} {
    lappend over $clock_pin $slew
  }
}
foreach {clock_pin slew} $over {
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  set name "[[$clock_pin getInst] getName]/CLK"
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$net getName]] \
    -load_pins [get_pins $name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_clock_buffer -net_name eco_clock
  set buffer [[driver_of [$clock_pin getNet]] getInst]
  if {[$clock_pin getNet] eq $net} {
    error "eco clock: no buffer was inserted ahead of $name"
  }
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts $touched "inst [$buffer getName]"
  puts $touched "net [$net getName]"
  puts [format "eco clock: %s at %.1f ps of slew gets %s" $name [expr {$slew * 1e3}] [$buffer getName]]
  incr buffered
}

if {!$buffered} {
  error "eco clock: the probe names clock-pin slew over $limit ps at TT, and no pin is over [expr {$limit - 10.0}] ps here"
}

# the new buffers (insert_buffer numbers their names) take legal sites;
# every other cell stays where it is
remove_fillers
proc added {inst} {
  string match eco_clock_buffer* [$inst getName]
}
legalize_only added
close $touched
puts "eco clock: $buffered clock pins buffered"
restore_names $renamed
write_db $database
