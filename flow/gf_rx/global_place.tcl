# The correlation SRAMs' write data registers go into the pin channel beside
# their macro, each at the height of its wd_in pin, together with the
# inverter or buffer behind it. Global placement left them with the select
# logic up to 90 um from the pins, so that the SRAM clock joined a leaf that
# far away, arrived some 150 ps after the registers at the fast corner, and
# the hold delay on wd_in then missed setup at the slow corner.
source $::env(PROJECT_DIR)/scripts/driver_chain.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set buffers {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match wd_in* [[$pin getMTerm] getName]]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {[$macro getOrient] eq "MY"} {
      set x [expr {[$box xMax] + round(1.5 * $dbu)}]
    } else {
      set x [expr {[$box xMin] - round(3.0 * $dbu)}]
    }

    # from the pin back through single-input cells to the register
    set chain [driver_chain [$pin getNet]]
    if {![llength $chain] || ![[[lindex $chain end] getMaster] isSequential]} {
      error "write registers: [$macro getName]/[[$pin getMTerm] getName] is not driven through buffers by a register"
    }
    foreach inst $chain {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } else {
        $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
        incr moved
      }
    }
  }
}
puts "write registers: $moved cells moved beside the correlation SRAM pins"

# the buffers that placement put on the old wires would now stand in a heap
# at the pins, so their loads move to their inputs
foreach buffer $buffers {
  set input ""
  set output ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach load [$output getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "write registers: [llength $buffers] buffers removed"

# The top's core_clk chains begin and end at the decoder port registers,
# which make 131 of the 143 port registers and so set the mean arrival that
# sign-off's port skew is counted from. In the run of c47fa11 the head of
# chain 16, picked by location in the gated branch of u_combine/u_even,
# missed port skew after routing; in the run of a882e62 the four ends lay in
# u_combine/u_even, u_odd and u_sum, the modules of every later miss. The
# cfg_clk chain's ends passed and stay where the order puts them.
set ::scan_end_ports {core_clk {dec_valid dec_first dec_last dec_data*}}

source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl
