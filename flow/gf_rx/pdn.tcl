add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails on M1 and M2, straps on M5 and M6
# M7 straps sit in the free part of every 96-track period of the M7
# obstructions; M9 carries the supply from the bumps on a 40 um pattern
# the M7 straps stand one pair a period and the M8 straps 10 um apart, because
# an SRAM hangs on the one or two M7 straps that cross it, and those carried
# most of the drop under the correlation row
set m7_period [expr {96 * 0.064}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $m7_period -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 straps are the supply pins, reached from the M7 straps
# The halo is 0.5 um above and below a macro, half the rows' halo. At 1 um the
# core's M5 straps stop on the first rail beside the macro, pdngen drops those
# M2 to M5 stacks (PDN-0195), and the rail then runs unfed across the block.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells gf_chan -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: supply pins on M4, reached by M5 straps of their own
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
