# Legalisation of an ECO session: only the cells for which 'moves' answers 1
# take new sites; every other placed cell is locked around it and then takes
# its own status back, since a free legalisation moved 350 untouched cells
# and their nets' new routes shifted hold paths by up to 13 ps
proc legalize_only {moves} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![{*}$moves $inst]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}
