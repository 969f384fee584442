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
