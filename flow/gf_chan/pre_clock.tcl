# the flow's steps source the platform's parasitics, which estimate clock
# wires at 51 ohm/um
source $::env(PROJECT_DIR)/flow/set_rc.tcl
source $::env(PROJECT_DIR)/scripts/tie_fanout.tcl

# Clock gates
# The correlator bank's gate feeds four gates of its own. The builder gave
# each net between two gates a tree of its own and then delayed every other
# branch to the deepest one, with up to ten delay buffers. The nested gates
# are put beside the core clock mux and the nets between gates get no tree.
# Registers on such a net move to a clone of its driver, since the builder
# skips a net that a buffer drives (CTS-0105).
set block [ord::get_db_block]
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set nested {}
set gate_nets {}
foreach gate $gates {
  set parent [driver_of [$gate findITerm CLK]]
  if {[string match ICG* [[$parent getMaster] getName]]} {
    lappend nested $gate $parent
  } else {
    set root $parent
  }
  set net [[$gate findITerm CLK] getNet]
  if {$net ni $gate_nets} {
    lappend gate_nets $net
  }
}
set nested [lsort -unique $nested]

# The builder moves a gate that drives a listed net to that net's
# registers. That lengthened the weight gate's enable path by 60 um, and it
# missed setup by 88 ps in a trial, so the first-level gates stay put.
foreach gate $gates {
  if {$gate ni $nested} {
    $gate setPlacementStatus FIRM
  }
}

# nested gates one row under the mux, west to east
lassign [$root getLocation] root_x root_y
set x [expr {$root_x - [llength $nested] * 600}]
set y [expr {$root_y - 2 * 270}]
foreach gate $nested {
  $gate setLocation $x $y
  incr x 1200
}

set cloned 0
foreach net $gate_nets {
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set name "[string map {/ _} [$net getName]]_registers"
  set clone [odb::dbInst_create $block [$driver getMaster] ${name}_root]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set clone_net [odb::dbNet_create $block $name]
  $clone_net setSigType CLOCK
  [$clone findITerm [[[$net getFirstOutput] getMTerm] getName]] connect $clone_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $clone_net
  }
  lassign [$driver getLocation] x y
  $clone setLocation $x [expr {$y - 270}]
  $clone setPlacementStatus PLACED
  incr cloned
}

# The mux, or the bank gate once the builder had moved its four gates to
# their registers, drove the gates' clock pins at 262 to 275 ps of slew in
# trials; a buffer beside the driver does it instead.
foreach net $gate_nets {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx24_ASAP7_75t_L \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_gates_buffer
}

# The core_clk port met the clock mux and its clone with no buffer between
# (sign-off's port_buffers in the closing run): one buffer beside the mux
# takes the port and drives both.
set port_net [[$block findBTerm core_clk] getNet]
lassign [$root getLocation] x y
insert_buffer -net [get_nets [$port_net getName]] -buffer_cell BUFx12_ASAP7_75t_L \
  -location [list [expr {$x / 1000.0}] [expr {($y + 270) / 1000.0}]] -buffer_name core_clk_port_buffer

# trees on the register nets alone
set ::clock_leaf_nets {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  if {[$net getName] ni $::clock_leaf_nets} {
    lappend ::clock_leaf_nets [$net getName]
  }
}
puts "clock gates: [llength $nested] nested gates moved to the mux, $cloned drivers cloned for their registers, [llength $::clock_leaf_nets] register nets"
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets {[join $::clock_leaf_nets]}"
