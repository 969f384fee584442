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

# ECO_KEEP_WIRES says which untouched nets keep their wires: none (every
# net is routed again) or clock (the clock nets that no repair touched, so
# that the clock arrivals that the sessions repaired against stay: at the
# top, the reroute of every net moved the trunk to u_chan0 and u_chan1 from
# 84 to 137 ps in the run of a882e62). A clock net counts as touched if the
# list names it or one of its cells, or if one of its cells stands within a
# micron of a listed cell. Every signal net is routed again, since the
# router gives access points only to the pins of the nets that it routes:
# keeping every untouched net's wire stopped it on DRT-1231 at a flop with
# no new cell within 2.8 um, when a later iteration ripped up a kept wire
# (runs/2026-12-25-eco-wires-trunk-width.rst), as in the round of c47fa11
set keep [expr {[info exists ::env(ECO_KEEP_WIRES)] ? $::env(ECO_KEEP_WIRES) : "none"}]
if {$keep ni {none clock}} {
  error "eco route: ECO_KEEP_WIRES is none or clock, not '$keep'"
}
# the list names objects as the sessions saw them, with the tree builder's
# escaped slashes taken out (scripts/eco_names.tcl) and other backslashes
# kept, so it is read by pattern, not as a Tcl list
proc plain {name} {
  regsub -all {\\/} $name / name
  return $name
}
set touched_nets [dict create]
if {$keep ne "none"} {
  set touched_cells [dict create]
  set stream [open $::env(ECO_TOUCHED)]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^(inst|net) (.+)$} $line -> kind name]} {
      error "eco route: unparsed line in $::env(ECO_TOUCHED): $line"
    }
    if {$kind eq "net"} {
      dict set touched_nets $name 1
    } else {
      dict set touched_cells $name 1
    }
  }
  close $stream

  # cells in buckets of 5 um, to find each listed cell's neighbours
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {5 * $dbu}]
  set near $dbu
  set grid [dict create]
  set listed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend grid [expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}] $inst
    if {[dict exists $touched_cells [plain [$inst getName]]]} {
      lappend listed $inst
    }
  }
  set cells {}
  foreach inst $listed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $near}]
    set x1 [expr {[$box xMax] + $near}]
    set y0 [expr {[$box yMin] - $near}]
    set y1 [expr {[$box yMax] + $near}]
    for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $grid $bx,$by]} {
          continue
        }
        foreach other [dict get $grid $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
            lappend cells $other
          }
        }
      }
    }
  }
  foreach inst [lsort -unique $cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [plain [[$iterm getNet] getName]] 1
      }
    }
  }
  puts "eco route: [llength $listed] listed cells and [llength [lsort -unique $cells]] with their\
    neighbours; their nets and the listed nets, [dict size $touched_nets] in all, count as touched"
}
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {$keep eq "clock" && [$net getSigType] eq "CLOCK" && ![dict exists $touched_nets [plain [$net getName]]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
puts "eco route: the repairs touched $touched cells and nets; $kept untouched nets keep their wires ($keep)"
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
