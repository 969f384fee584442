export DESIGN_NAME     = gf_chan
export DESIGN_NICKNAME = gf_chan
export PLATFORM        = asap7

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
level   := $(project)/flow/gf_chan

# sources, constraints and synthesis, apart so that a change below
# restarts no synthesis
include $(level)/synth.mk

# corners for repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan: the outline frozen with the RTL (doc/plan.rst, RTL freeze), a
# 1:2 die of 83.700 x 165.510 um (1,550 sites, 613 rows; 13,853 um2 against
# the specification's 13,860) whose core started at 58% of the synthesized
# cell area. A core sized from the utilization follows every later change of
# the netlist: the closing run's 117 cells more gave 13,875 um2, and the top,
# whose width the partition row sets, 139,341 um2 against 139,100.
export GF_START_UTILIZATION = 58
export DIE_AREA          = 0 0 83.700 165.510
export CORE_AREA         = 1.026 1.080 82.674 164.430
export FOOTPRINT_TCL     = $(level)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(project)/scripts/scan_swap.tcl
export PDN_TCL           = $(level)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY          = 0.70
export POST_GLOBAL_PLACE_TCL  = $(project)/scripts/scan_stitch.tcl
# hold margins: the first sign-off run missed port hold by 15.5 ps in func
# and 40.3 ps in shift after routing (constraints/gf_chan_*.sdc), and one
# register path by 1.4 ps; a margin of 15 ps took 6,266 hold buffers, and
# the global route then overflowed
export HOLD_SLACK_MARGIN      = 12
export PORT_HOLD_MARGIN       = 40
export SETUP_SLACK_MARGIN     = 0

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(level)/pre_clock.tcl
export POST_CTS_TCL           = $(level)/clock.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# global routing: slews with a margin, since routed wires slowed edges past
# the limit, and SLVT cells back to LVT or RVT where slack allows
export SLEW_MARGIN           = 20
export POST_GLOBAL_ROUTE_TCL = $(project)/scripts/eco_vt.tcl
# more rip-up rounds: the north-west corner, where chan_est meets the cfg_
# and wgt_est_ pins, overflowed by 148 after 30 in a trial
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# finish; M8 and M9 need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(project)/flow/set_rc.tcl

# scan: chains 0 and 1 on the core clock, 2 and 3 on the lane clocks
export SCAN_CHAINS = 0 core_clk 1 core_clk 2 lane0_rclk 3 lane1_rclk
export SCAN_PINS_FREE = 1
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_L

include $(project)/flow/targets.mk
