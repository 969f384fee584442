source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# the repair sessions list the cells that they added, resized or moved and
# the nets of the cells that they removed; global routing takes only those
# nets again and keeps every other net's guide
set block [ord::get_db_block]
set stream [open $::env(ECO_TOUCHED)]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $lines]} {
  error "eco route: $::env(ECO_TOUCHED) lists nothing, though a repair ran"
}

global_route -start_incremental
set cells 0
set nets 0
foreach line [lsort -unique $lines] {
  lassign $line kind name
  if {$kind eq "inst"} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      # moving a cell in place marks its nets for the incremental route
      $inst setLocation {*}[$inst getLocation]
      incr cells
    }
  } elseif {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  } else {
    error "eco route: unparsed line in $::env(ECO_TOUCHED): $line"
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "eco route: new guides for the nets of $cells cells and $nets more nets"

# every signal net is routed again along its guide: routing only the touched
# nets around the old wires ended in a connectivity error (DRT-0206) on a
# net behind a repair buffer, while a new global route of every net moved an
# untouched hold path by 13 ps
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
