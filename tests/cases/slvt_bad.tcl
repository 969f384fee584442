read_db $::env(GOOD_ODB)
set db [ord::get_db]

# every standard cell that has an SLVT twin takes it
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_(R|L)$} $name _SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

write_db $::env(BAD_ODB)
