# Clock gate clones
# A gate whose registers stretch over more than GATE_CLONE_REACH um (along
# the longer side of their box) gets one gate for each such stretch: its
# loads are sorted along that side and split into equal groups, the first
# stays on the gate and each other group moves to a clone. A clone takes the
# gate's clock, enable and test enable, stands at its group's middle and has
# a gated net of its own, which the tree builder gives a tree as it gives the
# gate's. Sourced ahead of clock tree synthesis, where the placement holds.
proc clone_clock_gates {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set groups [expr {int(ceil(max($span_x, $span_y) / double($reach)))}]
    if {$groups < 2} {
      continue
    }
    set loads [lsort -integer -index $axis $loads]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set g 1} {$g < $groups} {incr g} {
      set members [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {![llength $members]} {
        continue
      }
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$g"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$g"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      set sx 0.0
      set sy 0.0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $net
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      $clone setLocation [expr {round($sx / [llength $members])}] [expr {round($sy / [llength $members])}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    puts [format "clock gate clones: %s, %d loads over %.1f x %.1f um, %d groups" [$inst getName] [llength $loads] \
      [expr {$span_x / double($dbu)}] [expr {$span_y / double($dbu)}] $groups]
  }
  puts "clock gate clones: $clones added"
}
