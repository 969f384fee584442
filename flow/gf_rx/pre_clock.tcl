# the flow's steps source the platform's parasitics, which estimate clock
# wires at 51 ohm/um
source $::env(PROJECT_DIR)/flow/set_rc.tcl
source $::env(PROJECT_DIR)/scripts/tie_fanout.tcl

# the SRAM clock pins leave their nets during tree synthesis and join the
# register tree afterwards, because the tree builder puts macros on a tree of
# their own that is clocked well ahead of the registers
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set flops {}
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend flops [list [[$load getInst] getName] [[$load getMTerm] getName]]
    }
  }
  if {![llength $flops]} {
    error "sram clock: [$inst getName] shares its clock net [$net getName] with no register"
  }
  lappend ::sram_clocks [$inst getName] $flops
  $iterm disconnect
}
puts "sram clock: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off their nets"

# The partitions' clock pins also leave the port's net during tree synthesis.
# The builder would otherwise balance the top's registers to the partitions'
# own trees behind one long wire from the west port. flow/gf_rx/clock.tcl
# feeds them from a trunk afterwards.
set block [ord::get_db_block]
set ::partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gf_chan"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  lappend ::partition_clocks [$inst getName]
  $iterm disconnect
}
if {[llength $::partition_clocks] != 4} {
  error "clock trunk: expected 4 partition clock pins, found [llength $::partition_clocks]"
}

# core clock mux at the trunk's middle, just north of the partition row,
# so that the top's register tree starts where the trunk ends
set pin_x 0
set row_top 0
foreach name $::partition_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  set pin_x [expr {$pin_x + $x / 4.0}]
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
set ::trunk_middle [list [expr {round($pin_x)}] [expr {$row_top + round(3 * $dbu)}]]
foreach inst [$block getInsts] {
  if {[string match u_clocks/u_core_clock_mux/* [$inst getName]]} {
    $inst setLocation {*}$::trunk_middle
    $inst setPlacementStatus PLACED
  }
}
puts "clock trunk: core clock mux moved to [lmap value $::trunk_middle {expr {$value / double($dbu)}}] um"

# The gate of u_combine/u_even drove 854 registers over 114 um along the
# band above the partition row, and the builder gave its gated net a tree of
# five levels, then delayed the register tree and the other gates' feeds by
# five delay buffers to its depth (run of f0bba31, tree step). Gates get a
# clone for each 50 um of their registers' stretch instead.
source $::env(PROJECT_DIR)/scripts/gate_clones.tcl
clone_clock_gates 50
