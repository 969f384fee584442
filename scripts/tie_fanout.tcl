# Global placement removes the buffers that synthesis put behind tie cells,
# so that one tie cell drove up to 74 inputs in gf_chan (37 pins over the
# slew limit at its first sign-off run). Sourced ahead of the clock tree: a
# tie net with more than tie_loads loads is split into groups of nearby
# loads, each with a tie cell of its own placed at its first load; the tree
# step legalizes them. One tie cell a load (the flow's repair) gave 4,960
# ties in gf_chan and overflowed its global route.
set tie_loads 8
set block [ord::get_db_block]
set split 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lassign [$load getAvgXY] found x y
        lappend loads [list [expr {$y / 2700}] $x $load]
      }
    }
    if {[llength $loads] <= $tie_loads} {
      continue
    }
    incr split
    # rows of 2.7 um, west to east within a row (lsort is stable)
    set loads [lsort -index 0 -integer [lsort -index 1 -integer $loads]]
    set port [[$iterm getMTerm] getName]
    for {set i $tie_loads} {$i < [llength $loads]} {incr i $tie_loads} {
      set group [lrange $loads $i [expr {$i + $tie_loads - 1}]]
      set name "[$inst getName]_split$i"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      lassign [[lindex $group 0 2] getAvgXY] found x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [$tie findITerm $port] connect $tie_net
      foreach entry $group {
        set load [lindex $entry 2]
        $load disconnect
        $load connect $tie_net
      }
      incr added
    }
  }
}
puts "tie fanout: $split tie nets over $tie_loads loads split, $added tie cells added"
