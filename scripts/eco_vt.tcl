proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set margin [setting VT_MARGIN 10]
set hold_margin 0
set target [setting VT_TARGET 24]
set bin [setting VT_BIN 50]
set rvt_slack [setting VT_RVT_SLACK 200]
set start [clock seconds]

# design, corners and parasitics, unless a flow step has them loaded
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(VT_INPUT)

  # port budgets follow the tree once it is built
  set ::clock_tree_built [setting VT_CLOCK_TREE [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]]
  read_sdc $::env(GF_SDC_FILE)

  # one extraction for both corners, or one for each
  source $::env(SET_RC_TCL)
  set spef [setting VT_SPEF ""]
  if {$spef ne ""} {
    foreach corner {slow fast} file [lrange [concat $spef $spef] 0 1] {
      read_spef -corner $corner $file
    }
  } else {
    estimate_parasitics -placement
  }
}
set ::estimated [est::have_estimated_parasitics]
puts "vt: clock tree built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}],\
  [expr {$::estimated ? "estimated" : "extracted"}] parasitics, setup margin $margin ps, target $target%"

# cells by flavor
proc flavor_counts {} {
  set counts {SL 0 L 0 R 0 other 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_(SL|L|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc share {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

# timing by clock, leakage and limits
proc report_state {title} {
  set counts [flavor_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "vt %s: %d cells, SLVT %d (%.1f%%), LVT %d, RVT %d" $title $total \
    [dict get $counts SL] [share $counts] [dict get $counts L] [dict get $counts R]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set line [format "vt %s: %-12s" $title $name]
    foreach delay {max min} label {setup hold} {
      set ends [find_timing_paths -path_group $name -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
      set total_negative 0.0
      foreach end $ends {
        set total_negative [expr {$total_negative + [get_property $end slack]}]
      }
      set worst [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1 -sort_by_slack]
      set worst_slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
      append line [format "  %s wns %7s tns %9.1f" $label $worst_slack $total_negative]
    }
    puts $line
  }
  set near [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 100]]
  puts [format "vt %s: %d setup endpoints under 100 ps" $title $near]
  set leakage [lindex [sta::design_power [sta::find_scene slow]] 2]
  puts [format "vt %s: leakage %.3f mW at the slow corner, %d slew and %d capacitance violations" $title \
    [expr {$leakage * 1e3}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_state before

# endpoints already under a margin may not get worse
proc endpoint_slacks {delay limit} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $limit -sort_by_slack] {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $slacks $pin]} {
      dict set slacks $pin [get_property $end slack]
    }
  }
  return $slacks
}
set ::floors [dict create max [endpoint_slacks max $margin] min [endpoint_slacks min $hold_margin]]
set ::limits [dict create max $margin min $hold_margin]

# cells ahead of a register clock pin, in test mode too, and those on a
# functional clock are left alone, since a slower cell there moves the skew
# that the tree was built for
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_side {}
set clock_nets {}
set pending [all_registers -clock_pins]
for {set i 0} {$i < [llength $pending]} {incr i} {
  set net [get_nets -quiet -of_objects [lindex $pending $i]]
  if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
    continue
  }
  dict set clock_nets [get_full_name $net] 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![dict exists $clock_side $name] && ![dict exists $registers $name]} {
      dict set clock_side $name 1
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
}

# candidates: SLVT logic cells with an LVT twin
set db [ord::get_db]
set ::candidates {}
set skipped [dict create clock 0 twin 0 dont_touch 0]
foreach cell [get_cells -hierarchical *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![string match *_SL [$master getName]]} {
    continue
  }
  set name [get_full_name $cell]
  set pins [get_pins -of_objects $cell]
  set on_clock [dict exists $clock_side $name]
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    dict incr skipped clock
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  set base [string range [$master getName] 0 end-2]
  set masters [dict create SL $master]
  foreach flavor {L R} {
    dict set masters $flavor [$db findMaster $base$flavor]
  }
  if {[dict get $masters L] eq "NULL"} {
    dict incr skipped twin
    continue
  }
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    lappend inputs {*}[get_nets -quiet -of_objects $pin]
  }
  dict set ::candidates $name [dict create inst $inst masters $masters flavor SL inputs $inputs \
    outputs [get_pins -of_objects $cell -filter "direction == output"]]
}
puts "vt: [dict size $::candidates] candidates, skipped [dict get $skipped clock] on clock paths,\
  [dict get $skipped twin] without an LVT twin, [dict get $skipped dont_touch] dont_touch"

# one step at a time: SLVT, LVT, RVT
proc set_flavor {name flavor} {
  set cell [dict get $::candidates $name]
  [dict get $cell inst] swapMaster [dict get $cell masters $flavor]
  dict set ::candidates $name flavor $flavor

  # the swap drops the estimated parasitics of the nets into the cell, and
  # they must be back before the next timing query
  if {$::estimated} {
    foreach net [dict get $cell inputs] {
      est::estimate_parasitic_net $net
    }
  }
}

proc worst_output_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc floor_of {delay pin} {
  set limit [dict get $::limits $delay]
  if {[dict exists $::floors $delay $pin]} {
    return [expr {min($limit, [dict get $::floors $delay $pin]) - 0.01}]
  }
  return [expr {$limit - 0.01}]
}

proc violations {} {
  set found {}
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [dict get $::limits $delay] -sort_by_slack] {
      set pin [get_property $end endpoint]
      if {[get_property $end slack] < [floor_of $delay [get_full_name $pin]]} {
        lappend found $delay $pin
      }
    }
  }
  return $found
}

proc batch_cell {pin batch} {
  set full [get_full_name $pin]
  set name [string range $full 0 [string last / $full]-1]
  if {[dict exists $batch $name] && [dict get $::candidates $name flavor] ne "SL"} {
    return $name
  }
  return ""
}

# step back the batch's cells on the endpoint's worst path, the slowest
# first; slews and loads also reach a path from beside it, so when the path
# has none left, every batch cell on the endpoint's cone and its nets goes
# back to SLVT; false when that is not enough either
proc mend {delay pin batch} {
  set floor [floor_of $delay [get_full_name $pin]]
  set cone_undone 0
  while {1} {
    set end [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$end eq "" || [get_property $end slack] >= $floor} {
      return 1
    }
    set on_path {}
    set previous 0.0
    foreach point [get_property $end points] {
      set arrival [get_property $point arrival]
      set name [batch_cell [get_property $point pin] $batch]
      if {$name ne ""} {
        dict set on_path $name [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    if {[dict size $on_path]} {
      set slowest [lindex [lsort -stride 2 -index 1 -real -decreasing $on_path] 0]
      set_flavor $slowest [expr {[dict get $::candidates $slowest flavor] eq "R" ? "L" : "SL"}]
      continue
    }
    if {$cone_undone} {
      return 0
    }
    foreach cone_pin [get_fanin -to $pin -flat -trace_arcs all] {
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $cone_pin]] {
        set name [batch_cell $other $batch]
        if {$name ne ""} {
          set_flavor $name SL
        }
      }
    }
    set cone_undone 1
  }
}

# batches by slack bin, from the largest slack down
set counts [flavor_counts]
set total [tcl::mathop::+ {*}[dict values $counts]]
set needed [expr {[dict get $counts SL] - int(floor($target * $total / 100.0))}]
set kept {}
set swapped [dict create L 0 R 0]
set threshold 1e30
while {$needed > 0} {
  set slacks {}
  dict for {name cell} $::candidates {
    if {[dict get $cell flavor] eq "SL" && ![dict exists $kept $name]} {
      lappend slacks $name [worst_output_slack [dict get $cell outputs]]
    }
  }
  set slacks [lsort -stride 2 -index 1 -real -decreasing $slacks]
  if {![llength $slacks] || [lindex $slacks 1] < $margin} {
    break
  }

  # unconstrained cells first, then one bin below the best slack left
  set best [lindex $slacks 1]
  if {$best < 1e29} {
    set threshold [expr {max($margin, min($threshold, $bin * floor($best / $bin)))}]
  }
  set batch {}
  foreach {name slack} $slacks {
    if {$slack < $threshold || [dict size $batch] >= $needed} {
      break
    }
    set flavor [expr {$slack >= $rvt_slack && [dict get $::candidates $name masters R] ne "NULL" ? "R" : "L"}]
    set_flavor $name $flavor
    dict set batch $name $slack
  }

  # mend what broke; a miss that no cell of the batch explains undoes the batch
  set mended 0
  set undone 0
  while {!$undone && [llength [set found [violations]]]} {
    incr mended
    foreach {delay pin} $found {
      if {$mended > 20 || ![mend $delay $pin $batch]} {
        puts "vt: [get_full_name $pin] ($delay) is not mended by this batch, which is undone"
        dict for {name slack} $batch {
          set_flavor $name SL
        }
        set undone 1
        break
      }
    }
  }
  set taken 0
  dict for {name slack} $batch {
    set flavor [dict get $::candidates $name flavor]
    if {$flavor eq "SL"} {
      dict set kept $name 1
    } else {
      dict incr swapped $flavor
      incr taken
    }
  }
  set needed [expr {$needed - $taken}]
  puts [format "vt: %s, %d tried, %d swapped, %d kept, %d mending rounds, %d s" \
    [expr {$best >= 1e29 ? "unconstrained cells" : "bin from $threshold ps"}] [dict size $batch] $taken \
    [expr {[dict size $batch] - $taken}] $mended [expr {[clock seconds] - $start}]]
  if {$threshold <= $margin && $best < 1e29} {
    break
  }
  if {$best < 1e29} {
    set threshold [expr {$threshold - $bin}]
  }
}

puts "vt: swapped [dict get $swapped L] to LVT and [dict get $swapped R] to RVT, [dict size $kept] kept as SLVT"
report_state after
puts "vt: [expr {[clock seconds] - $start}] s"
set reached [expr {[share [flavor_counts]] <= $target}]
if {!$reached} {
  puts "vt: the SLVT share is still above $target%"
}

# the database is written either way, so that a miss can be looked at, but a
# session of its own then fails
if {[setting VT_OUTPUT ""] ne ""} {
  write_db $::env(VT_OUTPUT)
  if {!$reached} {
    exit 1
  }
}
