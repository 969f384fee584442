source $::env(PLATFORM_DIR)/setRC.tcl

# the platform estimates clock wires at 51 ohm/um, while the router keeps a
# clock tree's trunk nets on M4 and above (a leaf net, whose loads include a
# register, goes on the signal layers from M2; the top's clock script keeps
# those short)
set_wire_rc -clock -layer M5

# M8 and M9 have no resistance in the platform, which stops the drop analysis;
# these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
