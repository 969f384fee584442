# places the named ports in order along one edge, evenly between two
# distances from the edge's start (um), on the given layer's tracks
proc place_pin_row {names edge from to layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set offset [expr {[$tech_layer getOffset] / double($dbu)}]
  if {$offset == 0} {
    set offset [expr {$pitch / 4}]
  }
  set x_min [expr {[$die xMin] / double($dbu)}]
  set y_min [expr {[$die yMin] / double($dbu)}]
  set x_max [expr {[$die xMax] / double($dbu)}]
  set y_max [expr {[$die yMax] / double($dbu)}]

  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  if {$count > 1 && $step < 2 * $pitch} {
    error "place_pin_row: $count pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list [expr {$x_min + $along}] $y_max]}
      south {set location [list [expr {$x_min + $along}] $y_min]}
      west  {set location [list $x_min [expr {$y_min + $along}]]}
      east  {set location [list $x_max [expr {$y_min + $along}]]}
    }
    # the pin runs along its layer's tracks, into the die
    if {$edge in {west east}} {
      set size [list [expr {10 * $width}] $width]
    } else {
      set size [list $width [expr {10 * $width}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# the ports that match each pattern in turn, each bus in bit order
proc ports_in_order {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}
