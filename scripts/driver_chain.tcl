# The cells from a net back to the register that drives it through
# single-input cells (buffers and inverters), nearest first. The list ends at
# the register, or early at a cell with several inputs or a net without a
# driver, so a caller tells the two apart by its last cell.
proc driver_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend chain $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $chain
}
