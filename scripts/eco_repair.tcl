source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(PROJECT_DIR)/scripts/eco_legalize.tcl
source $::env(PROJECT_DIR)/scripts/eco_names.tcl

# one mode and one corner a session, timed as sign-off timed them: its
# constraints with their resolved reference pins and its parasitics (the
# project's constraints place port budgets on the clock arrivals that they
# see when read, so they are not read again here)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set database $::env(RESULTS_DIR)/6_1_fill.odb

# a session at TT or FF repairs hold there in two parts. The part "master"
# loads SS as a second corner, so that its delay cells keep the slow corner's
# setup: with FF alone loaded, the round of a530ee3 put three HB4 cells on a
# path that then missed setup at SS by 178 ps. The SS corner is timed with
# this session's constraints, which differ from its own only in the reference
# pins of the port budgets. With two corners loaded, a generated clock gets
# the slow corner's latency up to its source at the fast corner too (cfg_clk
# read -130 ps of hold at TT where sign-off found +10 ps at FF), so that part
# repairs no hold on paths that a generated clock launches or captures, and
# the part "generated", with its own corner alone loaded, repairs only those.
# A session at SS is one part, "all"
set part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "all"}]
if {$part ni {all master generated} || ($part eq "all") != ($corner eq "SS")} {
  error "eco: part '$part' of a session at $corner"
}
set corners [list $corner]
if {$part eq "master"} {
  lappend corners SS
}
define_corners {*}$corners
foreach each $corners {
  foreach lib $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $each]) {
    read_liberty -corner $each $lib
  }
}
read_db $database
set_dont_use $::env(DONT_USE_CELLS)

# wire estimates for the nets that repair changes
source $::env(PROJECT_DIR)/flow/set_rc.tcl

set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set generated {}
set masters {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    lappend generated $clock
  } else {
    lappend masters $clock
  }
}
if {$part eq "master" && [llength $generated]} {
  set_false_path -hold -from $generated
  set_false_path -hold -to $generated
} elseif {$part eq "generated"} {
  set_false_path -hold -from $masters -to $masters
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set renamed [plain_names]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
foreach each $corners {
  read_spef -corner $each [file join [file dirname $::env(ECO_SPEF)] $each.spef]
}
sta::set_path_divider /
check_annotation $::env(ECO_TOUCHED)

# setup at the session's corner, hold at the session's corner, and setup at SS
# where a second corner is loaded
proc misses {} {
  set result [dict create setup [sta::worst_slack -max -corner $::corner] \
    hold [sta::worst_slack -min -corner $::corner] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
  if {[llength $::corners] > 1} {
    dict set result slow_setup [sta::worst_slack -max -corner SS]
  }
  return $result
}

# margins in ns, as the constraints' units now are; a 15 ps margin put 945
# delay cells into a partition whose worst hold was -0.8 ps. Before the
# sessions took the escaped slashes out of the names (scripts/eco_names.tcl),
# they timed most clock-tree nets without parasitics and read hold up to
# 13 ps better than sign-off (12.5 ps on the partition's last endpoint in the
# run of a530ee3)
set hold_margin 0.008
set before [misses]
puts "eco $mode $corner $part before: $before"
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0
    && [dict get $before slew] == 0 && [dict get $before capacitance] == 0} {
  puts "eco $mode $corner $part: nothing to repair"
  exit
}
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
if {[info exists ::env(ECO_REPORT_ONLY)]} {
  exit
}

# repair on the routed database; the route session follows the last repair
# and reroutes only the nets that the repairs touched, so each session lists
# the cells that it added, resized or moved and the nets of the cells that it
# removed
proc placement_of {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $state
}

set block [ord::get_db_block]
remove_fillers
set placed [placement_of $block]
# a level whose reroute costs setup gives the slow session a margin (ns)
set setup_margin 0.0
if {$corner eq "SS" && [info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}

# the part "master" repairs hold alone: with SS loaded beside TT, repair_design
# took the SS pins within its margin, resized 61 cells and left 117 pins over
# the slew limit and SS setup at -45 ps (on the database of a530ee3)
if {$part ne "master"} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
  if {[dict get $before setup] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  }
}
# the HB delay cells serve hold repair alone: freed for the whole session,
# repair_design took HB1xp67 as its wire repeaters, and in the run of a4a355e
# 42 of them left the top with 52 pins over the slew limit (0.619 ns), three
# over the capacitance limit (wire12552, 28.3 fF) and setup at -68.9 ps
# through wire12613 and wire12612 (130 and 174 ps each)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "eco $mode $corner $part after, with estimates for the changed nets: [misses]"

# only the cells that repair added or resized move in legalisation
proc repaired {inst} {
  set name [$inst getName]
  expr {![dict exists $::placed $name] || [lrange [dict get $::placed $name] 0 3] ne \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
}
legalize_only repaired

set now [placement_of $block]
set touched [open $::env(ECO_TOUCHED) a]
# a cell whose pins meet other nets (a load behind a new buffer, or inputs
# that setup repair swapped) counts as touched too: the probe's parasitics no
# longer fit its nets, which later sessions of the round then let pass
set counts [dict create added 0 changed 0 reconnected 0 removed 0]
dict for {name state} $now {
  if {![dict exists $placed $name]} {
    puts $touched "inst $name"
    dict incr counts added
  } elseif {[lrange [dict get $placed $name] 0 3] ne [lrange $state 0 3]} {
    puts $touched "inst $name"
    dict incr counts changed
  } elseif {[lindex [dict get $placed $name] 4] ne [lindex $state 4]} {
    puts $touched "inst $name"
    dict incr counts reconnected
  }
}
dict for {name state} $placed {
  if {![dict exists $now $name]} {
    foreach {pin net} [lindex $state 4] {
      puts $touched "net $net"
    }
    dict incr counts removed
  }
}
close $touched
puts "eco $mode $corner $part: [dict get $counts added] cells added, [dict get $counts changed] resized\
  or moved, [dict get $counts reconnected] reconnected, [dict get $counts removed] removed"
restore_names $renamed
write_db $database
