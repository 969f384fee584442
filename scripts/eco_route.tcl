source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# every signal net is routed again from a new global route. An incremental
# global route in a session of its own gives no guide to the nets that the
# repair sessions created: marked by moving their cells in place (c47fa11)
# or by reconnecting their pins (38efec0), the same 29 new nets of the
# partition were left without a wire, and rerouting only the touched nets
# stopped on DRT-0206 and DRT-1231 (runs/2026-12-23-whole-run-c47fa11.rst).
# A new global route of every net routed clean in the run of 6d09342 and
# moved an untouched hold path by 13 ps; the repair sessions now move only
# the cells that they add or resize.
set block [ord::get_db_block]
set stream [open $::env(ECO_TOUCHED)]
set touched [llength [split [string trim [read $stream]] "\n"]]
close $stream
if {!$touched} {
  error "eco route: $::env(ECO_TOUCHED) lists nothing, though a repair ran"
}

# With ECO_KEEP_CLOCK_WIRES, a clock net that no repair touched keeps its
# wire, so that the clock arrivals that the sessions repaired against stay:
# at the top, the reroute of every net moved the trunk to u_chan0 and u_chan1
# from 84 to 137 ps (run of a882e62) and hold on untouched scan paths by up
# to 15 ps (continued run of b1e7f9a)
set kept_clocks 0
set keep_clocks [expr {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES)}]
# the list names objects as the sessions saw them, with the tree builder's
# escaped slashes taken out (scripts/eco_names.tcl) and other backslashes
# kept, so it is read by pattern, not as a Tcl list
proc plain {name} {
  regsub -all {\\/} $name / name
  return $name
}
if {$keep_clocks} {
  set touched_names [dict create]
  set stream [open $::env(ECO_TOUCHED)]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^(inst|net) (.+)$} $line -> kind name]} {
      error "eco route: unparsed line in $::env(ECO_TOUCHED): $line"
    }
    dict set touched_names $kind:$name 1
  }
  close $stream
}
proc touched_clock {net} {
  if {[dict exists $::touched_names net:[plain [$net getName]]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $::touched_names inst:[plain [[$iterm getInst] getName]]]} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {$keep_clocks && [$net getSigType] eq "CLOCK" && ![touched_clock $net]} {
    incr kept_clocks
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
puts "eco route: the repairs touched $touched cells and nets; every net is routed again\
  but $kept_clocks untouched clock nets"
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

source $::env(PROJECT_DIR)/scripts/unrouted.tcl

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr rounds
}
set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
if {$violations > 0 || [check_antennas] > 0} {
  error "eco route: $violations routing violations, see $drc_report"
}
set open [unrouted $block]
if {[llength $open]} {
  error "eco route: [llength $open] nets without a wire: [lrange $open 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
