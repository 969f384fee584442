Integration
===========

gf_rx is delivered as one hard block of 527.256 x 263.790 um in the ASAP7 kit, routed on M1 to M7 with its supply grid on M7 to M9. It holds four copies of the hardened channel partition gf_chan (u_chan0 to u_chan3, west to east along the south edge), ten SRAM macros and about 39,800 placed cells of its own. The chip places gf_rx as a macro, feeds its supply through bumps on M9, and routes its own signals over the block in the third of the M7 tracks that the block leaves free. The ports, the lane word format, the decoder stream and the registers are specified in the interface specification (Interface, sections Ports of gf_rx, Lane words, Decoder output, Registers and Partition gf_chan), which this document does not repeat. Its measured figures come from the run of 84e706f (run record Run of 84e706f over the kept build of the run of 2de58bf), which ran ``make signoff`` at commit 84e706f over a copy of the build folder of the whole run of 2de58bf and kept that run's synthesis, placement, clock tree and routing of both levels. Its checkout was moved to commit 9f8aa2e, which changes pending rows and documents only, before the top's sign-off began.

The run of 84e706f built again only what 84e706f changed or what the run of 2de58bf had not finished: the partition's finishing step, the top's final stage with its finishing steps and ECO round, the top's GDS, both sign-off runs, the hand-off views, the project's own checks and the reports. The figures are read from its sign-off reports, its four-instance reports, its hand-off views with their manifest and the routed databases from which the views were written. A figure from another run names that run. The block is signed off at neither level under the locked limits, since the cell counts of both levels exceed sign-off's size bars (Open items).

Hand-off views
--------------

``make handoff`` writes every view into build/handoff (HANDOFF_DIR) from the final databases of the flow folder (HANDOFF_FROM, by default the FLOW_DIR of the build), together with manifest.txt, which lists each file with its level, view, mode or corner and the commits of the layout and of the scripts that wrote it. It ends by timing each level again at SS in mode func from its hand-off netlist, SPEF, SDC and timing models alone (logs/gf_chan_readback.txt and logs/gf_rx_readback.txt). In the run of 84e706f this gives setup +3.7 ps and hold +23.1 ps for gf_chan, and setup +0.1 ps and hold +15.5 ps for gf_rx, the same as sign-off's figures at SS. The final database of each level is the one after its ECO round, in which the failing modes and corners of sign-off's timing check are repaired and the level is routed again, and after the finishing step that follows the round. The finishing step reads sign-off's timing check again and, in each mode with a setup, hold or slew miss at SS or FF, swaps cells between threshold flavors (scripts/eco_vt_finish.tcl), which moves no cell and no wire. At the top ``make signoff`` also runs the finishing step before the round, because the round's route session routes every signal net again. In the run of 84e706f the finishing step before the top's round swapped 20 cells between flavors and took setup at SS from -1.3 ps on 2 endpoints to +0.1 ps and hold at FF from -8.2 ps on 20 endpoints to +0.7 ps, with no slew or capacitance miss. The top's round then found nothing to repair, so no wire of the routed top changed. At the partition the round ran in the run of 2de58bf, whose routed partition this run uses, and this run's finishing step found nothing to mend there. That round took setup at SS from -371.6 ps at its probe to +3.7 ps and hold at FF from -3.5 ps to +5.8 ps, with a clean route (run record Whole run of 2de58bf, The partition). ``make signoff`` builds the views after both levels' sign-off runs. Nothing in the folder is kept in the repository.

The run of 84e706f wrote the 22 files below with their manifest. The manifest gives 9f8aa2e+modified as the commit of both the layout and the views, since it names the checkout's commit for both, and 9f8aa2e changes no input of the flow. The suffix marks a tracked file that differed from the commit while the views were written, and the only such file in that run's checkout is runs/signoff.csv, which ``signoff run --record`` writes.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is written
   * - layout
     - gf_rx.gds, gf_chan.gds
     - the flow's final GDS; the top's holds the partition's layout, merged by the flow, and the make target fails if the cell gf_chan in it is empty
   * - abstract
     - gf_rx.lef, gf_chan.lef
     - write_abstract_lef on the routed database in the slow corner's session, every used layer obstructed over the core, except that the top's M7 obstruction leaves the reserved stripes open
   * - timing model
     - gf_rx_slow.lib, gf_rx_typical.lib, gf_rx_fast.lib and the same for gf_chan
     - write_timing_model, one OpenROAD session for each corner (SS, TT and FF), mode func, with the parasitics extracted in that session
   * - netlist
     - gf_rx.v, gf_chan.v
     - written from the final database without taps, fillers and decaps (scripts/write_netlist.tcl)
   * - parasitics
     - gf_rx_slow.spef and the other corners, the same for gf_chan
     - extracted with the kit's rules in each corner's session; the kit has one RC model, so the three files of a level hold the same extraction
   * - constraints
     - gf_rx_func.sdc, gf_rx_shift.sdc, gf_chan_func.sdc, gf_chan_shift.sdc
     - the sign-off constraints of each mode read on the routed database with the slow corner's parasitics and written out by write_sdc, so that the port budgets are resolved against the layout's clock arrival and the files source nothing

The top's timing model contains the partitions through their own timing models, and its SPEF covers the top's nets alone. For timing across the hierarchy, the chip links gf_rx.v with gf_chan.v and reads gf_chan's SPEF once for each instance (read_spef -path u_chanN), as the project's flat timing does.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - mode
     - inputs held
     - clocks
     - views
   * - func
     - scan_mode = 0, scan_en = 0
     - core_clk, cfg_clk (generated), cfg_clk_o, lane0_rclk to lane7_rclk, and scan_clk at the partitions' lockup latches alone
     - the timing models, or the netlists with SPEF and gf_rx_func.sdc
   * - shift
     - scan_mode = 1, scan_en = 1, core_clk and the lane clocks at 0
     - scan_clk, also forwarded on cfg_clk_o
     - the netlists with SPEF and gf_rx_shift.sdc; the timing models describe mode func only

In mode func the clock muxes hold scan_clk off the trees, and it reaches only the lockup latches at the heads of the partition chains (Scan). The func constraints of both levels therefore declare scan_clk and time the partition chains' scan inputs against it at those latches (scan_in[0] to scan_in[15] at the top). At the top these budgets count from scan_clk's mean arrival at the latches wherever the latches are seen, as in the flat timing session, and the partition's own count from its latches' clock pins. The hand-off gf_rx_func.sdc is written with the partitions as blocks and sees no latch, so in the run of 84e706f it gives scan_in[0] to scan_in[15] no reference pin, and there they count from scan_clk's edge at its port. The step from a latch to its chain's first flop is bounded by one core_clk period and has no hold check, because scan_en holds SE at 0 and no flop takes SI in this mode. The view script still takes every path from the scan inputs out of the timing models, so the models of the run of 84e706f hold no arcs from them, and these inputs are timed only on the netlists with SPEF and SDC. Each model is written with zero source latency, so the block's clock insertion is inside its arcs. The SRAMs have only a typical view, and every figure of a path through them is an estimate, derated by 10% in the constraints. Every cell and net is derated by 5% early and late.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 527.256 x 263.790 um, origin at the south-west corner
   * - partitions
     - 83.700 x 165.510 um each, R0, lower-left corners at x = 78.240, 173.952, 269.664 and 365.328 um, y = 7.080 um
   * - accumulator SRAMs
     - three beside u_chan0 (MY, lower-left corners at x = 4.068, 28.788 and 53.508 um) and three beside u_chan3 (R0, at x = 457.028, 481.748 and 506.468 um), all at y = 88.608 um
   * - correlation SRAMs
     - four in one row along the north edge above the middle of the partition row, from x = 225.188 to 302.068 um at y = 220.752 um, in back-to-back pairs

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - placement
   * - lane{k}_rclk, _valid, _sync, _data (k = 0 to 7)
     - south
     - M5
     - each straight below the pin of partition k/2 that it feeds, so a lane's pins lie under the west (even k) or east (odd k) half of its partition
   * - dec_valid, dec_first, dec_last, dec_ready, dec_data
     - north
     - M5
     - east of the correlation SRAM row, pin centres from x = 314.84 to 524.46 um
   * - core_clk, rst_n, cfg_rst_n, cfg_clk_o, axi_*, scan_clk, scan_en, scan_mode, scan_in, scan_out
     - west
     - M4
     - from one third of the height to the north-west corner, pin centres from y = 88.52 um (rst_n) to 261.23 um, with core_clk and scan_clk at 172.57 and 173.72 um

These are the outline and pins as built in the run of 84e706f, read from gf_rx.lef, gf_chan.lef and the top's routed database. The exact pin shapes are those of gf_rx.lef. The partition's pins are all on M5, the lanes on its south edge and every other pin on its north edge, with core_clk at x = 41.87 um, in the middle. The die areas of this build, 13,853 um2 for gf_chan and 139,085 um2 for gf_rx, are within the outline's limits of 13,860 and 139,100 um2.

Clocks and latency at the ports
-------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - source
   * - core_clk
     - core_clk
     - 904.2 ps (1,105.92 MHz)
     - chip PLL
   * - cfg_clk_o
     - cfg_clk_o, output
     - 1,808.4 ps
     - core_clk divided by two inside the block, forwarded to the AXI4-Lite fabric; it stops low while rst_n is asserted (Resets)
   * - lane{k}_rclk
     - lane{k}_rclk
     - 1,279.7 ps (781.25 MHz + 200 ppm)
     - recovered by the PHY of lane k, asynchronous to everything else
   * - scan_clk
     - scan_clk
     - 10 ns
     - tester; in mode shift it clocks every flop, in mode func only the partitions' lockup latches

core_clk enters at the west edge, beside scan_clk among the AXI4-Lite pins and level with the partitions' north edge (Outline and pins), and runs along a trunk of BUFx12f buffers to the middle of the partition row. The last trunk buffer feeds the top's core clock mux and two branch buffers, each midway between the clock pins of two partitions. The top's registers are balanced to the partition pins' arrival plus the clock tree latency of the partition's slow view, and each SRAM clock pin has a buffer of its own beside it. Each of the top's clock gates whose registers stretch over more than 50 um is cloned, one gate for each 50 um (scripts/gate_clones.tcl), which gives five clones in the run of 84e706f, at the gates of u_combine/u_even, u_combine/u_odd and u_detect/u_selection. In each partition core_clk passes a port buffer on its way to the clock mux. The bank gate and the gates behind it stand beside that mux, the registers that shared a net with those gates hang on clones of the mux and of the bank gate, and only the register nets get trees. The plan gives the budget and the structure aimed at (Clock trees), with the fixes of design review R16 to R25. The run records Top clock structure, Partition clock tree and Clock gate clones give the trials at the tree stage. The divider takes its clock from the output of the core clock mux, and cfg_clk runs from it to the cfg clock mux beside the AXI4-Lite slave in the north-west corner and on into its own tree.

The insertion delay below is the arrival of the clock's rising edge at the register and SRAM clock pins, from the clock port, with both levels' parasitics (the flat timing session). The middle of a pin's early and late arrival gives the earliest and latest figures, and their difference is the skew. The figures are those of build/reports/clocks.txt in the run of 84e706f.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - insertion (latest late arrival)
     - earliest to latest
     - skew
   * - core_clk, top's own sinks
     - 6,336
     - SS
     - 719.4 ps
     - 550.0 to 674.3 ps
     - 124.3 ps
   * - core_clk, each partition
     - 6,027
     - SS
     - 659.0 to 676.6 ps
     - 574.8 to 633.3 ps
     - 41.7 to 41.8 ps
   * - core_clk, all
     - 30,444
     - SS
     - 719.4 ps
     - 550.0 to 674.3 ps
     - 124.3 ps
   * - core_clk, all
     - 30,444
     - FF
     - 462.9 ps
     - 344.5 to 434.9 ps
     - 90.4 ps
   * - cfg_clk
     - 100
     - SS, FF
     - 606.7 ps, 377.5 ps
     - 560.9 to 566.0 ps at SS
     - 5.1 ps at SS
   * - lane{k}_rclk
     - 1,087 each
     - SS, FF
     - 151.5 to 152.2 ps, 89.1 to 90.2 ps
     - 132.0 to 139.9 ps at SS
     - at most 7.2 ps

The specification's targets are 595 ps of insertion and 100 ps of skew for core_clk through the hierarchy, 714 ps for cfg_clk, and 350 ps with 80 ps of skew for each lane clock. core_clk misses both targets at SS and meets both at FF (Open items). Its earliest sink is u_detect/u_corr_store/write_data_q[208] and its latest u_combine/u_odd/add_old_q[116], both among the top's own sinks, at both corners. cfg_clk and the lane clocks meet their targets.

Sign-off measures each clock's mean arrival at the registers on port paths, from the clock port. The top's figures come from its sign-off run, in which the partitions are their timing models, and are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - SS
     - TT
     - FF
   * - gf_rx
     - core_clk
     - 588.9 ps
     - 450.5 ps
     - 372.1 ps
   * - gf_rx
     - cfg_clk
     - 563.5 ps
     - 428.2 ps
     - 351.2 ps
   * - gf_rx
     - scan_clk, mode shift
     - 652.2 ps
     - 488.9 ps
     - 397.0 ps
   * - gf_chan
     - core_clk
     - 347.2 ps
     - 258.6 ps
     - 208.8 ps
   * - gf_chan
     - lane0_rclk, lane1_rclk
     - 135.0 ps, 134.3 ps
     - 99.1 ps, 98.6 ps
     - 79.5 ps, 79.1 ps

Sign-off's clocks check passes at both levels in the run of 84e706f. At the top every core_clk port register lies within 34.4 ps of the mean at SS (limit 45.2 ps), and the worst clock-pin slew is 26.6 ps at TT (limit 60 ps).

The timing models carry each clock's path from its pin to the registers as min_clock_tree_path and max_clock_tree_path arcs. For the rising edge the models of the run of 84e706f give:

.. list-table::
   :header-rows: 1

   * - model
     - clock
     - SS
     - TT
     - FF
   * - gf_chan
     - core_clk
     - 308.0 to 364.7 ps
     - 226.2 to 274.6 ps
     - 180.5 to 224.0 ps
   * - gf_chan
     - lane0_rclk
     - 118.7 to 134.1 ps
     - 88.6 to 99.9 ps
     - 71.3 to 81.2 ps
   * - gf_chan
     - lane1_rclk
     - 117.4 to 134.8 ps
     - 87.5 to 99.8 ps
     - 70.6 to 80.7 ps
   * - gf_chan
     - scan_clk
     - 64.2 to 65.7 ps
     - 48.2 to 49.2 ps
     - 39.2 to 40.0 ps
   * - gf_rx
     - core_clk
     - 353.6 to 685.1 ps
     - 276.2 to 529.1 ps
     - 232.0 to 440.9 ps
   * - gf_rx
     - lane0_rclk to lane7_rclk
     - 7.2 to 8.5 ps
     - 4.6 to 5.4 ps
     - 3.4 to 4.0 ps

The lane clock paths of gf_rx's model cover only the top's own buffers, because the lane trees lie inside the partition models that it contains. For balancing the chip's clock tree, the flat figures above give the block's insertion.

The port budgets below count from the clock's arrival at a register of the block near the mean of its tree (the reference pin of each set_input_delay and set_output_delay in the hand-off SDC). The chip therefore clocks the registers on the other side of the decoder interface at the block's mean core_clk arrival, or takes the difference from the budget. Three kinds of port have no such reference. The AXI4-Lite ports are timed against cfg_clk_o at its pin. The lane inputs are timed against the lane clock's edge at its pin, because the top has no register of its own on a lane clock. In mode func the partitions' scan inputs are timed against scan_clk's edge at its pin in the hand-off SDC (Modes and constraints).

Lane and decoder timing
-----------------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
     - reference
   * - lane{k}_valid, _sync, _data in
     - lane{k}_rclk, rising edge
     - 510 ps of setup, 0 ps of hold
     - the lane clock's edge at its pin, with no reference pin in the gf_rx_func.sdc of the run of 84e706f; the lane registers see that edge 132.0 to 139.9 ps later at SS
   * - dec_valid, dec_first, dec_last, dec_data out
     - core_clk
     - 460 ps
     - core_clk at a register near the mean of the core tree (u_detect/u_admission/region[1] in the gf_rx_func.sdc of the run of 84e706f, with sign-off's mean at 588.9 ps at SS)
   * - dec_ready in
     - core_clk
     - 460 ps of setup, 0 ps of hold
     - as above
   * - axi_* in and out
     - cfg_clk_o
     - 1,000 ps each way, 0 ps of hold
     - cfg_clk_o at the port
   * - every input and output in mode shift
     - scan_clk
     - inputs driven 1 to 4 ns after the tester's edge, outputs strobed 6 to 8 ns after it
     - scan_clk at a register near the mean of its tree (u_combine/u_sum/g_partition[3].data[8] in the gf_rx_shift.sdc of the run of 84e706f, with sign-off's mean at 652.2 ps at SS)

Each lane pin drives one input buffer in a 6 um strip along the south edge, straight below the partition pin that it feeds, and the partition takes the word into its lane receiver. Inputs are timed with the drive of BUFx4_ASAP7_75t_R. Outputs are timed into 4 fF on the decoder and scan ports and 10 fF on the AXI4-Lite ports and cfg_clk_o. A lane clock may stop and restart at any time. What the block does then, and which word losses it detects, is specified in the interface specification (Lane words, Resets). The lanes of all panels may be skewed by up to eight words against one another.

Resets
------

rst_n and cfg_rst_n are asynchronous, asserted low. Each reaches only a two-stage reset synchronizer (u_clocks/u_core_reset_sync and u_clocks/u_cfg_reset_sync), which asserts at once and releases on the second rising edge of its own clock. Every other register is reset synchronously from its domain's synchronized reset, so core_clk and the lane clocks must run while a reset is asserted. The cfg_clk divider is one of these registers and takes the core reset, so cfg_clk and cfg_clk_o stop low while rst_n is asserted and restart in a fixed phase after the release. The AXI4-Lite slave then takes its synchronous reset on the first two cfg_clk edges. The interface specification gives the edge counts (Resets). The testbenches hold rst_n low for 20 core_clk cycles. In the run of 84e706f the four-state reset simulation passes on the RTL and on the synthesized netlists of both levels, with no register preset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - during the reset
     - after the release
   * - rst_n
     - everything: the register file and every setting, the detection state and the accumulator regions, each partition (its own reset flop, asserted at once and released one core_clk edge after the top's), each lane receiver, the AXI4-Lite slave
     - dec_valid is 0 from the third core cycle; the AXI4-Lite readies and responses are 0 at once; cfg_clk_o stops low
     - cfg_clk_o restarts, and the readies rise at its third rising edge; every panel joins at a slot header as the interface specification gives (Resets)
   * - cfg_rst_n
     - the AXI4-Lite slave alone
     - the readies and responses are 0 at once, a transfer in progress gets no response; cfg_clk_o, the settings and the datapath keep running
     - the readies rise at the third rising edge of cfg_clk after the release; a write whose AW and W had both been taken before the reset is still performed
   * - LANE_RESET bit k
     - lane k's buffer, pointers and deskew state, after the panel has left the active mask
     - lane k's words are dropped and its panel is out of the sum
     - the panel rejoins at a slot header as the interface specification gives (Detection and accumulation, Panels)
   * - lane k's clock stopped
     - as LANE_RESET bit k, until the clock runs again
     - as LANE_RESET bit k
     - as LANE_RESET bit k

A recommended sequence is to start core_clk and every lane clock, assert rst_n and cfg_rst_n for at least 20 core_clk cycles, release them, wait for axi_awready and axi_arready, and program the registers before the first slot header that should be received. The fabric receives no cfg_clk_o edge while rst_n is asserted. The clock-presence flops of the lane receivers are reset by rst_n alone, so a lane clock that starts after the release is still seen, and its panel joins as a restarted lane's panel rejoins (Detection and accumulation, Panels).

Power grid and bumps
--------------------

Both levels have one supply, VDD and VSS, and the drop is analysed at 0.7 V. The partition's grid has M1 and M2 rails, M5 straps 2.7 um apart and M6 straps 5.4 um apart, and its M6 straps are its supply pins. The top adds its own M5 and M6 straps, M7 straps in the free part of every 96-track period of M7, M8 straps every 10 um and M9 straps every 40 um, and reaches each partition from M7.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch of a rail
     - direction
   * - M7
     - 0.544 um
     - 6.144 um (one pair in each 96-track period)
     - vertical
   * - M8
     - 1.6 um
     - 10 um
     - horizontal
   * - M9
     - 1.6 um
     - 40 um
     - vertical

The grid expects bumps of 16 x 16 um, 40 um apart in both directions on each rail, centred where an M9 strap crosses an M8 strap of the same rail. The analysis feeds each bump at points 2 um apart along the M9 strap under it.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - bumps
   * - VDD
     - x = 31.08 + 40i (i = 0 to 12), y = 31.08 + 40j (j = 0 to 5)
     - 78
   * - VSS
     - x = 11.08 + 40i (i = 0 to 12), y = 46.08 + 40j (j = 0 to 5)
     - 78

The points used by sign-off are listed in signoff/gf_rx.toml ([power], sources.VDD and sources.VSS) and are written by scripts/bump_sources.py from the routed database. A chip bump map with another pitch or phase needs the drop analysis to be run again with its positions.

The specification allows 3% of static drop per rail, shared as 0.5% in the partition and 2.5% at the top, with 4 mW for each 256x64 SRAM and 6 mW for each 256x128 SRAM. The drops add at each partition's position, taken at its centre (x = 120.1, 215.8, 311.5 and 407.2 um, y = 90.1 um for VDD and 89.7 um for VSS). The figures are those of build/reports/ir.txt in the run of 84e706f, from the drop analysis of both sign-off runs.

.. list-table::
   :header-rows: 1

   * - rail
     - partition's own worst drop
     - top's drop at each partition (u_chan0 to u_chan3)
     - sum at the worst partition
     - top's worst anywhere
     - partition plus top's worst
   * - VDD
     - 2.10 mV (0.30%)
     - 2.12, 3.22, 1.54, 3.17 mV
     - 5.32 mV (0.76%) at u_chan1
     - 10.90 mV (1.56%)
     - 1.86%
   * - VSS
     - 2.09 mV (0.30%)
     - 2.94, 2.40, 3.48, 1.99 mV
     - 5.57 mV (0.80%) at u_chan2
     - 11.20 mV (1.60%)
     - 1.90%

Sign-off's power analysis at the testbench's workload (TT, mode func) gives 12.06 mW for the partition and 126.96 mW for gf_rx, of which the SRAMs draw 115.47 mW. In the top's analysis the partitions and the SRAMs draw only what their Liberty views and the configured macro power give, so sign-off marks the top's power and drop as estimates. The top's worst drop on both rails lies at the correlation SRAMs, at u_detect/u_corr_store/g_macro[1] for VDD and g_macro[2] for VSS.

M7 tracks left free
-------------------

The chip reserves a third of the M7 tracks over the block for its own routes. The top obstructs M7 for itself in 85 vertical stripes of 32 tracks (2.048 um) in every 96 (6.144 um), over the whole height of the die, the first from x = 4.096 um, so stripe n covers x = 4.096 + 6.144 n to 6.144 + 6.144 n um (n = 0 to 84). The block has no shape on M7 inside these stripes. In the final DEF of the routed top of the run of 84e706f no wire or via of a supply or signal net on M7 lies inside the stripes. The abstract of the run of 84e706f obstructs M7 in the 86 pieces between the stripes, the last from x = 522.240 um to the east edge at 527.256 um. The top's own M7 signal routes and supply straps lie in the other two thirds. M8 and M9 are obstructed over the whole block by the supply grid, so the chip's routes over the block are on M7 alone.

Scan
----

gf_rx has 19 scan chains, each on one clock tree. Chains 4p to 4p+3 pass through partition p, entering at its scan_in[i] and leaving at its scan_out[i]. Chains 16 and 17 are the top's core_clk flops and chain 18 its cfg_clk flops. In mode shift every clock mux selects scan_clk and every clock gate passes it, so every flop of the block shifts on scan_clk. At the top scan_clk runs on a buffered trunk of its own beside the core_clk trunk, to the core clock mux and to the four partition scan_clk pins; the cfg clock mux takes it at the port buffer behind the shift balance cells. The kit's scan flop has only an inverting output, so a chain of odd length delivers its pattern inverted at scan_out.

Each partition chain enters through a lockup latch (DLLx1, open while scan_clk is low, instances scan_lockup_0 to scan_lockup_3 in each partition) between the partition's scan_in buffer and the chain's first flop. The latch is clocked by the partition's scan_clk pin ahead of its port buffer. It closes on the edge that launches the tester's bit and opens half a period later, so the first flop takes that bit on the same edge whatever its tree adds, and no delay cells stand ahead of it. The latch adds no shift cycle and does not invert. No latch stands inside a chain, since each chain stays on one tree. The top's own chains 16 to 18 have no latch. The flop counts below are those of the routed databases of the run of 84e706f and of its scan shift simulation.

.. list-table::
   :header-rows: 1

   * - chains
     - clock in mode func
     - entry
     - flops
     - at scan_out
   * - 4p, 4p+1 (p = 0 to 3)
     - core_clk
     - lockup latch in partition p
     - 3,013 each
     - inverted
   * - 4p+2, 4p+3
     - lane{2p}_rclk, lane{2p+1}_rclk
     - lockup latch in partition p
     - 1,081 each
     - inverted
   * - 16
     - core_clk
     - first flop
     - 3,162
     - true
   * - 17
     - core_clk
     - first flop
     - 3,162
     - true
   * - 18
     - cfg_clk
     - first flop
     - 98
     - true

Each partition has 8,188 scan flops and the top 6,422 of its own. The longest chains have 3,162 flops, so one shift takes about 31.6 us at 100 MHz. The 13 flops with an asynchronous reset in each partition (its reset flop and three two-stage synchronizers in each lane receiver), the four stages of the top's two reset synchronizers and the cfg_clk divider (u_clocks/divide_q, design review R24) are not scan flops and lie on no chain. The top's core_clk chains 16 and 17 begin and end at decoder output registers (u_combine/u_output), so that their scan ports are timed against the decoder registers' clock arrival. In mode shift scan_mode takes rst_n around the core reset synchronizer to the core registers. The shift of every chain is simulated on the netlists (make scan-sim). In the run of 84e706f every chain of both levels shifted end to end on the routed netlists, the partition chains through their lockup latches, and each chain delayed its pattern by its flop count. In mode func scan_en holds SE at 0, so no flop takes a latch's output, and make check-scan-enable shows that each latch feeds SI pins alone. No pattern is captured through the functional logic, and no fault coverage has been measured.

The partition abstract
----------------------

The top is built and signed off against the partition's abstract and timing models, which are written from the routed partition (make views-chan) in the same way as the hand-off views. The LEF abstract is write_abstract_lef with every used layer from M1 to M6 obstructed over the partition's core, its pins on M5 and its M6 straps as supply pins. Each timing model is written by write_timing_model in its own OpenROAD session, so that the clock-to-output of one corner never mixes with another's, with the partition's extracted parasitics, its functional constraints without the input drivers (the top times its own) and with scan_clk declared for the lockup latches, no arcs from the scan inputs, rst_n timed against core_clk alone and zero source latency. The partition's Gray pointers and lane resets are bounded inside the partition and do not appear in its model. In the run of 84e706f the partition's hand-off views are byte for byte the views that the top was built against in the run of 2de58bf, and their clock tree paths are given in Clocks and latency at the ports. Top-level figures that rest on these models are estimates. The flat timing session links both netlists with both levels' parasitics and gives the figures across the hierarchy.

Reports across the four instances
---------------------------------

``make reports`` (part of ``make signoff``) writes four reports into build/reports from the flat timing sessions of ``make checks`` and from the sign-off runs' drop analysis. The figures below are those of the run of 84e706f, whose check tables are kept in its run record (Run of 84e706f over the kept build of the run of 2de58bf, Own checks and reports).

.. list-table::
   :header-rows: 1

   * - report
     - contents
     - figures in the run of 84e706f
   * - timing.txt
     - the worst setup and hold slack of every clock in each mode at SS and FF, for each of u_chan0 to u_chan3 where it stands, for paths into, inside and out of it, and for the top's own paths, with the worst path of each kind
     - 1 of the 262 worst paths negative, on core_clk in mode func at SS, summarized in the table below
   * - gray.txt
     - the 16 Gray pointer buses, each bus's delay to the first synchronizer flop and its bit-to-bit spread at SS and FF, against 450 ps and 100 ps
     - at most 164.6 ps and 55.0 ps at SS and 85.5 ps and 29.8 ps at FF, within 0.1 ps of each other in the four instances, no miss
   * - clocks.txt
     - insertion and skew of every clock at each instance and at the top's own sinks, at SS and FF
     - as in Clocks and latency at the ports, with core_clk through the hierarchy the miss at SS
   * - ir.txt
     - the drop of each rail in the partition and at each partition's position in the top, and their sum against 3%
     - as in Power grid and bumps, no miss

The worst slack of core_clk, the only clock that misses anywhere, in ps, by instance and kind of path, from timing.txt of the run of 84e706f:

.. list-table::
   :header-rows: 1

   * - mode, corner, check, clock
     - paths
     - u_chan0
     - u_chan1
     - u_chan2
     - u_chan3
     - top's own
   * - func, SS, setup, core_clk
     - into
     - +107.4
     - +144.1
     - +124.1
     - +91.2
     -
   * - func, SS, setup, core_clk
     - inside
     - +52.3
     - +52.3
     - +52.3
     - +52.3
     -
   * - func, SS, setup, core_clk
     - out
     - -29.8
     - +40.9
     - +251.1
     - +47.4
     - +2.6
   * - func, SS, hold, core_clk
     - inside, out
     - +23.1, +42.8
     - +23.1, +37.1
     - +23.1, +32.1
     - +23.1, +41.6
     - +15.5
   * - func, FF, hold, core_clk
     - inside, out
     - +9.4, +22.7
     - +9.4, +18.1
     - +9.4, +11.8
     - +9.4, +18.1
     - +0.7

The only negative path runs out of u_chan0, from its u_lanes/u_deskew/rx_state[1] to u_lockstep/rx_pop[0], and is the flat timing miss of Open items. Sign-off's timing, which sees the partition through its timing model, puts the same endpoint at +0.1 ps, its worst setup path at SS. The top's own worst setup path runs from u_clocks/u_core_reset_sync/stage2_q to u_detect/u_device_table/state[5]. The top's own worst hold paths are those of sign-off's hold figures, from u_registers/admitted_count_q[5] to u_detect/u_admission/occupant_sum[16] at SS and from u_combine/u_output/fifo_data_q[1][113] to u_combine/u_odd/return_data[102] at FF. Every path on the lane clocks, cfg_clk, cfg_clk_o and scan_clk has positive slack in mode func at SS and FF. In mode shift every path has positive slack at both corners, with hold at least +24.9 ps at SS and +2.3 ps at FF.

Open items
----------

The block is signed off at neither level. Both levels fail sign-off's size check alone. gf_chan gives SIGNOFF OPEN with 26 checks passing, and gf_rx gives SIGNOFF OPEN with 27 passing, where its levels check is open only because the partition's verdict is OPEN. The locked limits allow 1.5 times the planned cell count, 39,000 logic cells for gf_chan and 24,750 for the top's own logic, and both levels exceed it. The top meets setup, hold, slew and capacitance in every mode and at every corner in sign-off's timing, with setup +0.1 ps at SS and hold +0.7 ps at FF. Of the project's own checks, flat timing in mode func and the core_clk tree fail. The Gray bus, utilization, SLVT share, lane latency and scan enable checks pass, as do the scan shift and four-state reset simulations and the static drop report. Each miss below stands in signoff/pending with its figure, cause and attempts. Figures of gf_rx's sign-off rest on the partition's timing models and are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - figure in the run of 84e706f
     - cause
     - effect at the chip
   * - cell counts
     - gf_chan 51,485 logic cells (buffers and ties aside) against sign-off's bar of 39,000; the top's own logic 33,500 against 24,750; 268,618 synthesized cells in all (239,440 logic cells), the four partitions and the top's own, against about 120,500 placed cells in the specification (sign-off's size check, on the synthesis of the run of 2de58bf)
     - synthesis with the ABC speed script, whose mapping rounds duplicate logic; the small arithmetic modules kept as modules of their own, so that their constant rows are not simplified; and flops whose cells give only an inverted output, which brings about 4,300 inverters to the partition's 8,217 flops and about 2,700 to the top's 6,428 (signoff/pending, gf_chan:size and gf_rx:size)
     - none on the outlines, which meet the specification at its starting utilization (Outline and pins); leakage and switching power follow the larger count, so the chip's power budget takes the measured figures (Power grid and bumps) and not the planned size
   * - flat timing across the hierarchy
     - setup -29.8 ps in mode func at SS on 31 endpoints (TNS -299.6 ps), paths from the partitions' outputs into the top's lockstep logic, worst u_chan0/u_lanes/u_deskew/rx_state[1] to u_lockstep/rx_pop[0]. Hold in mode func (+15.5 ps at SS, +0.7 ps at FF) and mode shift (hold +24.9 ps at SS, +2.3 ps at FF) pass.
     - Sign-off's timing of the top, with the partition as its timing model, reads these paths about 30 ps earlier than the flat session with both levels' parasitics. On the worst path the partition's output buffer drives 34 fF of top wire to the lockstep logic, and the flat session reaches u_lockstep/place9582/Y at 970.2 ps against 940.1 ps in sign-off, with the same capture clock. The finishing step reads sign-off's timing, so it does not see the miss.
     - the lockstep's pop paths from the partitions miss setup by up to 29.8 ps at SS when the chip times the block flat with the netlists and SPEF, while the block's timing models show no miss
   * - core_clk insertion and skew
     - 719.4 ps with 124.3 ps of skew at SS against 595 ps and 100 ps, and 462.9 ps with 90.4 ps at FF, within both (Clocks and latency at the ports)
     - about 150 ps of fixed path ahead of the partition's clock gates (port buffer, clock mux, two BUFx24, the bank gate), a second gate level and four BUFx12 levels, to which the partition's other trees are balanced at 349 to 394 ps of their own (read on the routed partition of the run of f0bba31), and 270.4 ps at SS from the port to the pin of u_chan0 at the top (sign-off's timing of the top)
     - the chip's core_clk tree must be balanced against a block latency of up to 719.4 ps at SS, above the specification's 595 ps, with 124.3 ps of skew inside the block

Sign-off's DRC deck ran on 287 of the top's 1,431 windows and on 36 of the partition's 153, and the other windows were not checked in this run. The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and at the top it traces the partition only to its pins. Scan capture through the functional logic and fault coverage have not been measured in any build, so the chip's test plan must supply them (Scan).

The hand-off views and reports of release 1.0 remain those of the closing run of c9e6668 (run record Closing run). Its partition missed setup by 335.0 ps at SS, its outlines exceeded their limits, and both of its ECO rounds stopped in their first repair session, so its views differ from those described here in outline, pins and timing.
