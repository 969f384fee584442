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
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $database
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# wire estimates for the nets that repair changes
source $::env(PROJECT_DIR)/flow/set_rc.tcl

set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set renamed [plain_names]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
read_spef $::env(ECO_SPEF)
sta::set_path_divider /
check_annotation $::env(ECO_TOUCHED)

proc misses {} {
  dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
}

# margins in ns, as the constraints' units now are; a 15 ps margin put 945
# delay cells into a partition whose worst hold was -0.8 ps. Before the
# sessions took the escaped slashes out of the names (scripts/eco_names.tcl),
# they timed most clock-tree nets without parasitics and read hold up to
# 13 ps better than sign-off (12.5 ps on the partition's last endpoint in the
# run of a530ee3)
set hold_margin 0.008
set before [misses]
puts "eco $mode $corner before: $before"
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0
    && [dict get $before slew] == 0 && [dict get $before capacitance] == 0} {
  puts "eco $mode $corner: nothing to repair"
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
        lappend nets [$net getName]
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
repair_design -slew_margin $::env(SLEW_MARGIN)
if {[dict get $before setup] < 0} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin -verbose

# only the cells that repair added or resized move in legalisation
proc repaired {inst} {
  set name [$inst getName]
  expr {![dict exists $::placed $name] || [lrange [dict get $::placed $name] 0 3] ne \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
}
legalize_only repaired

set now [placement_of $block]
set touched [open $::env(ECO_TOUCHED) a]
set counts [dict create added 0 changed 0 removed 0]
dict for {name state} $now {
  if {![dict exists $placed $name]} {
    puts $touched "inst $name"
    dict incr counts added
  } elseif {[lrange [dict get $placed $name] 0 3] ne [lrange $state 0 3]} {
    puts $touched "inst $name"
    dict incr counts changed
  }
}
dict for {name state} $placed {
  if {![dict exists $now $name]} {
    foreach net [lindex $state 4] {
      puts $touched "net $net"
    }
    dict incr counts removed
  }
}
close $touched
puts "eco $mode $corner: [dict get $counts added] cells added, [dict get $counts changed] resized\
  or moved, [dict get $counts removed] removed"
restore_names $renamed
write_db $database
