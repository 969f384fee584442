source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(PROJECT_DIR)/scripts/eco_names.tcl

# Finishing step after the ECO round: the last few misses that sign-off's
# timing check reads on the routed level are mended by swapping cells
# between threshold flavors, whose layouts share the outline and the pins, so
# that no cell moves and no wire changes. The round's route session routes
# every signal net again, which moved repaired paths by several ps against
# the sessions' estimates (runs/2026-12-25-finishing-round.rst); a swap keeps
# every wire and so keeps sign-off's own parasitics valid.
#
# One session with SS and FF loaded, timed with the constraints and
# parasitics of sign-off's check of mode ECO_MODE (the FF constraints for
# both corners; they differ from the SS ones only in the reference pins of
# the port budgets, which read the partition's worst port path 6 ps better
# at SS than sign-off did, hence a setup margin of 10 ps by default):
# - a hold miss at FF (or under FINISH_HOLD_MARGIN) gets slower flavors
#   (SLVT to LVT to RVT) on the cells of its data path, where every path
#   through the cell keeps FINISH_SETUP_MARGIN of setup at SS;
# - a setup miss at SS gets faster flavors (RVT to LVT to SLVT) on the cells
#   of its data path, where every path through the cell keeps
#   FINISH_HOLD_MARGIN of hold at FF;
# - a pin over the slew limit at SS gets a faster flavor on its net's driver,
#   where every path through the driver keeps its hold at FF.
# Cells that drive a clock net and clock gates are left alone, since a swap
# there moves the skew. With two corners loaded a generated clock gets the slow
# corner's latency up to its divider at FF too (scripts/eco_repair.tcl), so
# hold on paths that a generated clock launches or captures is neither
# judged nor repaired here; a miss left there stays for sign-off to show.
set mode $::env(ECO_MODE)
set probe $::env(ECO_PROBE)
set database $::env(RESULTS_DIR)/6_1_fill.odb
set hold_margin [expr {[info exists ::env(FINISH_HOLD_MARGIN)] ? $::env(FINISH_HOLD_MARGIN) : 0.002}]
set setup_margin [expr {[info exists ::env(FINISH_SETUP_MARGIN)] ? $::env(FINISH_SETUP_MARGIN) : 0.010}]
# the step is for the last few misses: mending stops after this many seconds,
# and the swaps made until then stand, each checked as it was made
set deadline [expr {[clock seconds] + ([info exists ::env(FINISH_SECONDS)] ? $::env(FINISH_SECONDS) : 1200)}]

define_corners SS FF
foreach corner {SS FF} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
source $::env(PROJECT_DIR)/flow/set_rc.tcl
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $probe/timing/$mode/FF/effective.sdc
set generated {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    lappend generated $clock
  } elseif {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
foreach clock $generated {
  set_propagated_clock $clock
}
if {[llength $generated]} {
  set_false_path -hold -from $generated
  set_false_path -hold -to $generated
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set renamed [plain_names]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $probe/parasitics/SS.spef] 1]
foreach corner {SS FF} {
  read_spef -corner $corner $probe/parasitics/$corner.spef
}
sta::set_path_divider /
check_annotation

proc state {} {
  return [format "setup %.4f ns at SS, hold %.4f ns at FF, %d slew and %d capacitance violations" \
    [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set before [state]
puts "finish $mode before: $before"


# Cells are handled as the timing graph's objects, whose names may differ
# from the database's (brackets escaped there); a cell and its pins stay the
# same objects when it changes flavor, while paths go stale.
# flavors from slowest to fastest
set flavors {R L SL}
proc flavor_of {cell} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [get_property $cell ref_name] -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

# a cell that may change flavor: a logic cell or flop that drives no clock
# net (a flop's clock pin changes its load on the tree by a fraction of a fF,
# which the session times, since the worst slacks are held below)
proc swappable {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {[llength [flavor_of $cell]] == 0 || [$inst isFixed]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match TAP* $master] || [string match FILL* $master]
      || [string match DECAP* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# worst setup and hold slack over the cell's pins, every corner
proc cell_slacks {cell} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -quiet -of_objects $cell] {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "" && $max < $setup} {
      set setup $max
    }
    if {$min ne "" && $min < $hold} {
      set hold $min
    }
  }
  return [list $setup $hold]
}

# try a flavor; keep it if the check answers 1 and no worst slack, slew or
# capacitance count gets worse, else put the old one back
set swaps 0
proc try_flavor {cell flavor check} {
  lassign [flavor_of $cell] stem old
  set new [get_lib_cells -quiet */$stem$flavor]
  if {[llength $new] == 0} {
    return 0
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack -max -corner SS]
  set hold [sta::worst_slack -min -corner FF]
  replace_cell $cell [lindex $new 0]
  if {[{*}$check $cell] && [sta::max_slew_violation_count] <= $slews
      && [sta::max_capacitance_violation_count] <= $caps
      && [sta::worst_slack -max -corner SS] >= min($setup, $::setup_margin)
      && [sta::worst_slack -min -corner FF] >= min($hold, $::hold_margin)} {
    puts "finish: [get_full_name $cell] $stem$old -> $stem$flavor"
    incr ::swaps
    return 1
  }
  replace_cell $cell [lindex [get_lib_cells */$stem$old] 0]
  return 0
}

# a miss of one kind: hold at FF, mended with slower flavors on the cells with
# the most setup to spare, or setup at SS, with faster flavors on the cells
# with the most hold to spare, one flavor at a time, until no endpoint misses
# or no swap helps. A swap stays if the endpoint's slack grows and every path
# through the cell keeps the other kind's margin
set kinds {
  hold  {name hold delay min corner FF target hold_margin step -1 spare 0 keep setup_margin}
  setup {name setup delay max corner SS target zero step 1 spare 1 keep hold_margin}
}
set zero 0.0
proc slack_to {endpoint kind} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay [dict get $kind delay] \
    -corner [dict get $kind corner]] 0]
  return [get_property $path slack]
}
proc kept {endpoint kind before cell} {
  set spare [lindex [cell_slacks $cell] [dict get $kind spare]]
  expr {$spare >= [set ::[dict get $kind keep]] && [slack_to $endpoint $kind] > $before}
}
proc mend {kind} {
  set target [set ::[dict get $kind target]]
  for {set pass 0} {$pass < 20} {incr pass} {
    set ends [find_timing_paths -path_delay [dict get $kind delay] -corner [dict get $kind corner] \
      -slack_max [expr {$target - 1e-6}] -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    # path ends go stale once a cell changes, so their endpoints are read first
    set endpoints {}
    foreach end $ends {
      lappend endpoints [get_property $end endpoint]
    }
    set changed 0
    foreach endpoint $endpoints {
      if {[clock seconds] > $::deadline} {
        puts "finish: out of time, [dict get $kind name] mending stopped"
        return
      }
      set slack [slack_to $endpoint $kind]
      if {$slack >= $target} {
        continue
      }
      set path [lindex [find_timing_paths -to $endpoint -path_delay [dict get $kind delay] \
        -corner [dict get $kind corner]] 0]
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
      }
      set candidates {}
      foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[swappable $cell]} {
          lappend candidates [list $cell [lindex [cell_slacks $cell] [dict get $kind spare]]]
        }
      }
      set kept 0
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set cell [lindex $candidate 0]
        set index [expr {[lsearch $::flavors [lindex [flavor_of $cell] 1]] + [dict get $kind step]}]
        if {$index < 0 || $index >= [llength $::flavors]} {
          continue
        }
        if {[try_flavor $cell [lindex $::flavors $index] [list kept $endpoint $kind $slack]]} {
          set kept 1
          break
        }
      }
      if {$kept} {
        set changed 1
      } elseif {$pass == 0} {
        puts [format "finish: %s at %s (%.1f ps): no swap of its %d cells (%s) kept" [dict get $kind name] \
          [get_full_name $endpoint] [expr {$slack * 1e3}] [llength $candidates] \
          [join [lmap candidate $candidates {get_property [lindex $candidate 0] ref_name}] ", "]]
      }
    }
    if {!$changed} {
      return
    }
  }
}
# FINISH_KINDS names the kinds that a session mends (hold setup slew, all by default)
set wanted [expr {[info exists ::env(FINISH_KINDS)] ? $::env(FINISH_KINDS) : "hold setup slew"}]
foreach name {hold setup} {
  if {$name in $wanted} {
    mend [dict get $kinds $name]
  }
}

# slew: the driver of each net over the limit, one flavor faster at a time,
# where every path through the driver keeps its hold at FF
proc slew_ok {hold count cell} {
  lassign [cell_slacks $cell] setup now
  expr {[sta::max_slew_violation_count] < $count && $now >= min($hold, $::hold_margin)}
}
# the report names pins; brackets in a name are patterns to get_pins
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc slew_pins {} {
  set pins {}
  with_output_to_variable report {report_check_types -max_slew -violators}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "finish: [llength $pins] slew pins read from the report, [sta::max_slew_violation_count] counted"
  }
  return $pins
}
for {set pass 0} {"slew" in $wanted && $pass < 20 && [sta::max_slew_violation_count] > 0} {incr pass} {
  set changed 0
  foreach name [slew_pins] {
    if {[clock seconds] > $deadline} {
      puts "finish: out of time, slew mending stopped"
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [escaped $name]]]
    set driver {}
    foreach each [get_pins -quiet -of_objects $net] {
      if {[get_property $each direction] eq "output"} {
        set driver $each
      }
    }
    if {$driver eq ""} {
      puts "finish: slew at $name, no driving cell found"
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![swappable $cell]} {
      puts "finish: slew at $name, driver [get_full_name $driver] may not change flavor"
      continue
    }
    set index [lsearch $flavors [lindex [flavor_of $cell] 1]]
    if {$index == [llength $flavors] - 1} {
      puts "finish: slew at $name, driver [get_full_name $cell] is already the fastest flavor"
      continue
    }
    lassign [cell_slacks $cell] setup hold
    if {[try_flavor $cell [lindex $flavors [expr {$index + 1}]] \
        [list slew_ok $hold [sta::max_slew_violation_count]]]} {
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

set after [state]
puts "finish $mode after: $after"
puts "finish $mode: $swaps cells changed flavor"
report_checks -path_delay min -corner FF -group_path_count 5 -format end
report_check_types -max_slew -violators
restore_names $renamed
if {$swaps} {
  write_db $database
}
