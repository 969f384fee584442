# Global placement removes the buffers that synthesis put behind tie cells,
# so that one tie cell drove up to 74 inputs in gf_chan (37 pins over the
# slew limit at its first sign-off run). Sourced ahead of the clock tree:
# one tie cell a load again; the tree step legalizes them. The flow gives
# this stage neither the tie cells nor their separation, so the cells are
# taken from the design and placed at the flow's default separation of 0.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        dict set tie_ports [$master getName] [$mterm getName]
      }
    }
  }
}
dict for {cell port} $tie_ports {
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$port
}
