read_db $::env(SPEF_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
unset -nocomplain ::env(SCAN_PINS_FREE)
read_sdc $::env(GF_SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
