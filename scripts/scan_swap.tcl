set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# swap every DFFHQN for the SDFH of its drive and flavour
# the reset synchronizers keep their asynchronous flops, which have no scan twin
# a level may leave named flops off the chains (SCAN_OFF_CHAIN, patterns)
set off_chain [expr {[info exists ::env(SCAN_OFF_CHAIN)] ? $::env(SCAN_OFF_CHAIN) : {}}]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    continue
  }
  set skip 0
  foreach pattern $off_chain {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_$pin]
    }
    dict set nets $pin $net
  }

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # each flop feeds itself until the chains are stitched by location, so that
  # no long scan net pulls on global placement
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# the constraints still point at the replaced instances: read them afresh
sta::clear_sta
read_sdc $::env(GF_SDC_FILE)

puts "scan swap: $swapped flops replaced by SDFH"
if {[llength $off_chain] && ![llength $kept]} {
  error "scan swap: no flop matches SCAN_OFF_CHAIN ($off_chain)"
}
foreach name $kept {
  puts "scan swap: $name stays off the chains"
}
