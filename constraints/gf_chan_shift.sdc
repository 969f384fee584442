source /opt/signoff/sdc.tcl

set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {$built} {
  set_propagated_clock [all_clocks]
}

# shift mode: every clock mux selects scan_clk and every scan flop shifts
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the flow repairs the hold of the inputs from the top against a budget
# PORT_HOLD_MARGIN ps earlier than sign-off's, since routing moves the
# reference register's arrival (the first sign-off run missed wgt_est_data
# hold by 15.5 ps in func and 40.3 ps in shift); sign-off sets no
# PORT_HOLD_MARGIN and reads 0
set port_hold [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? -$::env(PORT_HOLD_MARGIN) : 0}]

# drivers and loads
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# every other port against the tester's scan_clk, with 40% of the period
# outside. Each scan_in enters its chain through a lockup latch on scan_clk
# as it enters the block, which closes before the earliest bit of this window
# arrives, so the chains' first flops take no hold repair; the top's tester
# drives no earlier than 1 ns after its edge, later still.
set tester [at_mean_arrival scan_clk]
set inputs [get_ports {lane0_valid lane0_sync lane0_data* lane1_valid lane1_sync lane1_data* rst_n scan_in* rx_pop rx_skip wgt_est_* cfg_*}]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min $port_hold $inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# lane crossings
# In shift mode scan_en selects SI at every scan flop (SDFH: Q follows SI
# while SE is 1), so a crossing's D pin captures nothing, and the lane
# reset synchronizers, which hold no chain, only reset lane registers that
# are themselves shifting. The same holds for the deskew registers that read
# the lane buffers. Their hold against the 330 ps between the lane
# and core trees therefore does not apply; setup stays timed at scan_clk.
foreach lane {0 1} {
  set receiver u_lanes/u_lane$lane
  set first [get_pins "$receiver/u_write_sync/stage1_q*/D $receiver/u_read_sync/stage1_q*/D \
    $receiver/u_overflow_sync/stage1_q*/D $receiver/u_ack_sync/stage1_q*/D \
    $receiver/u_alive_sync/stage1_q*/D $receiver/u_toggle_sync/stage1_q*/D"]
  set_false_path -hold -to $first
  set resets [get_pins "$receiver/u_lane_reset/stage*_q*/RESETN $receiver/u_hold_ack/stage*_q*/RESETN $receiver/u_toggle_reset/stage*_q*/RESETN"]
  set_false_path -hold -to $resets
  set_false_path -hold -from [get_cells $receiver/buffer*] -to [get_pins u_lanes/u_deskew/*/D]
}

