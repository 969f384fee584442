# the flow's steps source the platform's parasitics, which estimate clock
# wires at 51 ohm/um
source $::env(PROJECT_DIR)/flow/set_rc.tcl
source $::env(PROJECT_DIR)/scripts/tie_fanout.tcl
