source /opt/signoff/sdc.tcl

set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# scan clock, also forwarded on cfg_clk_o through the cfg clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_generated_clock -name cfg_clk_o -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk_o]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$built} {
  set_propagated_clock [all_clocks]
}

# shift mode: every clock mux selects scan_clk and every scan flop shifts
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# the functional clocks are held while the chains shift; the partitions'
# timing views only know them, and the partitions' shift timing is signed
# off at their own level
set_case_analysis 0 [get_ports {core_clk lane*_rclk}]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they are derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {dec_* scan_out*}]
set_load 10 [get_ports {axi_* cfg_clk_o}]

# every port against the tester's scan_clk: the tester drives inputs 1 to
# 4 ns after its edge and strobes outputs 6 to 8 ns after it, so 40% of the
# 10 ns period lies outside the block either way
set tester [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {lane*_valid lane*_sync lane*_data* dec_ready axi_* rst_n cfg_rst_n scan_in*}]
set outputs [get_ports -filter "direction == output" {dec_* axi_* scan_out*}]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 1000 $inputs
set_output_delay {*}$tester -max 4000 $outputs
set_output_delay {*}$tester -min 2000 $outputs

# core reset synchronizer
# scan_mode takes rst_n around the synchronizer to the core registers, so
# its two stages, which hold no chain, drive nothing in this mode and their
# removal check does not apply; recovery stays timed
set_false_path -hold -to [get_pins {u_clocks/u_core_reset_sync/stage*_q*/RESETN}]

# cfg to core crossings
# In shift mode scan_en selects SI at every scan flop (SDFH: Q follows SI
# while SE is 1), so the D pins of the register file, which capture the
# AXI4-Lite slave's requests, capture nothing. In this mode the cfg tree
# starts at scan_clk without the divider ahead of it and leads the core
# tree by some 400 ps, so their hold does not apply; setup stays timed at
# scan_clk, and the chains' SI pins keep their hold. make check-scan-enable
# shows every flop of u_registers to be a scan flop with SE on scan_en.
set_false_path -hold -from [get_pins u_axi_slave/*/CLK] -to [get_pins u_registers/*/D]
