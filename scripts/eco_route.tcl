source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# the repair sessions list the cells that they added, resized or moved and
# the nets of the cells that they removed. Each net on such a cell, and each
# listed net, is reconnected pin by pin inside an incremental global route,
# which gives exactly those nets new guides; every other net keeps its guide.
# Moving a cell to its own location marks none of its nets, and the nets that
# a repair session created have no guide, so a first version that marked
# cells that way left 29 new nets unrouted in the run of c47fa11.
set block [ord::get_db_block]
set stream [open $::env(ECO_TOUCHED)]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $lines]} {
  error "eco route: $::env(ECO_TOUCHED) lists nothing, though a repair ran"
}

set nets [dict create]
set cells 0
foreach line [lsort -unique $lines] {
  lassign $line kind name
  if {$kind eq "inst"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  } elseif {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  } else {
    error "eco route: unparsed line in $::env(ECO_TOUCHED): $line"
  }
}

global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "eco route: new guides for [dict size $nets] nets on $cells cells"

# every signal net is then routed again along its guide: keeping the other
# nets' wires ended in a connectivity error (DRT-0206, "1 pin not visited")
# on the partition's net u_weight/g_polarization[0].u_qq/_0379_ behind the
# repair buffer wire10908, and in a pin without access point (DRT-1231) on an
# untouched flop of the top (runs/2026-12-23-whole-run-c47fa11.rst)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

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
