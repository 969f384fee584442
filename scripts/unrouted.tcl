# a net with two or more pins and no wire is open; the router's count of
# violations does not include it
proc unrouted {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  return $open
}
