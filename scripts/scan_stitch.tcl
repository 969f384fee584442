source $::env(PROJECT_DIR)/scripts/driver_chain.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops by the clock at their clock pin, with scan_mode held at 0
set domains {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  dict lappend domains [join $clocks +] $inst
}

# the chain plan pairs each scan_in bit with the clock whose flops it carries
set plan $::env(SCAN_CHAINS)
set planned [lsort -unique [lmap {chain clock} $plan {set clock}]]
foreach domain [dict keys $domains] {
  if {$domain ni $planned} {
    error "scan stitch: [llength [dict get $domains $domain]] scan flops on clock '$domain' have no chain"
  }
}

proc port_side {bterm} {
  set box [[ord::get_db_block] getDieArea]
  lassign [[$bterm getBBox] ll] x y
  set distances [list \
    [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north \
    [expr {$x - [$box xMin]}] west \
    [expr {[$box xMax] - $x}] east]
  return [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
}

# serpentine order in bands parallel to the edge with the scan ports, from that edge inwards
proc serpentine {insts side} {
  set band [expr {int(6.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    switch $side {
      north {set across [expr {-$y}]; set along $x}
      south {set across $y; set along $x}
      west  {set across $x; set along $y}
      east  {set across [expr {-$x}]; set along $y}
    }
    set row [expr {($across + 100000000) / $band}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  set flip 0
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -index 2 $members]
    set members [lsort -integer -index 1 {*}[expr {$flip ? "-decreasing" : ""}] $members]
    lappend ordered {*}[lmap entry $members {lindex $entry 3}]
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc place_near {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [[$bterm getBBox] ll] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# removes a net that nothing reads any more, with its driver and whatever only fed that
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      drop_unloaded $input
    }
  }
}

# registers that drive the named output ports, each through buffers and
# inverters alone, found from the port back to the first sequential cell
proc port_registers {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set chain [driver_chain [$bterm getNet]]
    if {[llength $chain] && [[[lindex $chain end] getMaster] isSequential]} {
      lappend found [lindex $chain end]
    }
  }
  return [lsort -unique $found]
}

# the member of a list nearest to a port
proc nearest {insts bterm} {
  lassign [[$bterm getBBox] ll] px py
  set best ""
  set distance ""
  foreach inst [lsort $insts] {
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance eq "" || $d < $distance} {
      set best $inst
      set distance $d
    }
  }
  return $best
}

set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set report {}

# lockup latches, on the scan_clk port's own net: ahead of its port buffer,
# the latch closes before the bit through the scan_in port buffer arrives
set latch_master NULL
if {[info exists ::env(SCAN_LOCKUP_LATCH)]} {
  set latch_master [$db findMaster $::env(SCAN_LOCKUP_LATCH)]
  if {$latch_master eq "NULL"} {
    error "scan stitch: no cell $::env(SCAN_LOCKUP_LATCH)"
  }
  set lockup_clock [[$block findBTerm scan_clk] getNet]
}

foreach domain $planned {
  set chains [lmap {chain clock} $plan {if {$clock ne $domain} continue; set chain}]
  if {![dict exists $domains $domain]} {
    puts "scan stitch: no scan flops on $domain, chains $chains left open"
    continue
  }
  set side [port_side [$block findBTerm "scan_in\[[lindex $chains 0]\]"]]
  set flops [serpentine [dict get $domains $domain] $side]
  set count [llength $chains]
  set total [llength $flops]

  # A chain without a lockup latch begins and ends at port registers of its
  # clock: its scan_in and scan_out are timed against that clock's mean
  # arrival at the port registers, and a chain end elsewhere in the tree
  # counts in the port skew. Where the level names output ports for this
  # by clock (::scan_end_ports), each such chain's two ends are taken from the
  # registers that drive those ports, the nearest to its scan_in and to its
  # scan_out, out of their places in the serpentine order.
  set ends {}
  if {[info exists ::scan_end_ports] && [dict exists $::scan_end_ports $domain] && $latch_master eq "NULL"} {
    set end_ports [dict get $::scan_end_ports $domain]
    set candidates [lmap inst [port_registers $end_ports] {
      if {$inst ni $flops} continue
      set inst
    }]
    foreach chain $chains {
      foreach {port role} [list "scan_in\[$chain\]" head "scan_out\[$chain\]" tail] {
        set inst [nearest $candidates [$block findBTerm $port]]
        if {$inst eq ""} {
          error "scan stitch: no register of $domain drives the ports $end_ports for the $role of chain $chain"
        }
        dict set ends $chain $role $inst
        set candidates [lsearch -all -inline -not -exact $candidates $inst]
        set at [lsearch -exact $flops $inst]
        set flops [lreplace $flops $at $at]
      }
    }
    set total [llength $flops]
  }

  foreach chain $chains part [lsearch -all [lrepeat $count x] x] {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # a chain never ends on a synchronizer's first stage, whose output
    # would then also drive a port
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match *stage1_q* [[lindex $members $end] getName]]} {
      set members [lreplace $members $end-1 $end [lindex $members $end] [lindex $members $end-1]]
      incr end -1
    }
    if {[dict exists $ends $chain]} {
      set members [list [dict get $ends $chain head] {*}$members [dict get $ends $chain tail]]
      puts "scan stitch: chain $chain begins at [[dict get $ends $chain head] getName] and ends at [[dict get $ends $chain tail] getName]"
    }

    # scan_in through a port buffer to the first SI
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    place_near $in_buffer $in_port
    set chain_net [odb::dbNet_create $block scan_chain_${chain}_in]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $chain_net

    # The tester launches scan_in on scan_clk's edge outside the block, well
    # ahead of the edge at the end of the chain's tree. A latch open while
    # scan_clk is low, clocked where scan_clk enters the block, holds the bit
    # from that edge until the falling one, so the first flop's hold is met
    # by construction and needs no delay cells; the flop still takes the bit
    # of the same edge.
    set lockup none
    if {$latch_master ne "NULL"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      place_near $latch $in_port
      [$latch findITerm D] connect $chain_net
      [$latch findITerm CLK] connect $lockup_clock
      set chain_net [odb::dbNet_create $block scan_chain_${chain}_lockup]
      [$latch findITerm Q] connect $chain_net
      set lockup [$latch getName]
    }

    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $chain_net
      set chain_net [[$inst findITerm QN] getNet]
    }

    # the last QN through a port buffer to scan_out, in place of the constant
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL"} {
      drop_unloaded $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_port connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    place_near $out_buffer $out_port
    [$out_buffer findITerm A] connect $chain_net
    [$out_buffer findITerm Y] connect $out_net

    # SDFH has only QN, so each flop inverts the shifted bit
    set length [llength $members]
    lappend report [format "%-6s %-12s %6d %-8s %s" $chain $domain $length [expr {$length % 2 ? "inverted" : "true"}] \
      $lockup]
  }
}

global_connect

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [format "%-6s %-12s %6s %-8s %s" chain clock flops scan_out lockup]
puts $file [join $report \n]
close $file
puts "scan stitch:\n[join $report \n]"
