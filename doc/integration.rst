Integration
===========

gf_rx is delivered as one hard block of 527.256 x 263.790 um in the ASAP7 kit, routed on M1 to M7 with its supply grid on M7 to M9. It holds four copies of the hardened channel partition gf_chan (u_chan0 to u_chan3, west to east along the south edge), ten SRAM macros and about 40,300 placed cells of its own. The chip places gf_rx as a macro, feeds its supply through bumps on M9, and routes its own signals over the block in the third of the M7 tracks that the block leaves free. The ports, the lane word format, the decoder stream and the registers are specified in the interface specification (Interface, sections Ports of gf_rx, Lane words, Decoder output, Registers and Partition gf_chan), which this document does not repeat.

Every measured figure in this document comes from the latest whole run, ``make signoff`` from a clean checkout of commit f0bba31 into an empty build folder (run record Whole run of f0bba31). The end of a session stopped that run after the top's ECO round, and its ``make signoff`` was started again in the same checkout over the same build folder, where it built only the rest: the top's GDS, both sign-off runs, the hand-off views, the project's own checks and the reports. The figures are read from that run's sign-off reports, its four-instance reports, its hand-off views with their manifest and the routed databases from which the views were written. A figure from another run names its commit. The block is signed off at neither level under the locked limits, since the cell counts of both levels exceed sign-off's size bars (Open items). Release 1.0 was cut from the closing run of commit c9e6668 (run record Closing run), whose views differ from those described here. The later commits 4aa7c2a and 5d7e0b6 change the top's clock gates and clock pins. Neither has a finished routed run, and no figure here comes from them.

Hand-off views
--------------

``make handoff`` writes every view into build/handoff (HANDOFF_DIR) from the final databases of the flow folder (HANDOFF_FROM, by default the FLOW_DIR of the build), together with manifest.txt, which lists each file with its level, view, mode or corner and the commits of the layout and of the scripts that wrote it. It ends by timing each level again at SS in mode func from its hand-off netlist, SPEF, SDC and timing models alone (logs/gf_chan_readback.txt and logs/gf_rx_readback.txt). In the run of f0bba31 this gives setup +6.7 ps and hold +25.1 ps for gf_chan, and setup -28.6 ps and hold +6.1 ps for gf_rx, the same as sign-off's figures at SS. The final database of each level is the one after its ECO round, in which the failing modes and corners of sign-off's timing check are repaired and the level is routed again (Constraints and flow, ECO round). In the run of f0bba31 both rounds ran and routed clean, so the views are written from the databases after the round (run record Whole run of f0bba31, The partition, The top and After the round). The partition's round took setup at SS from -368.5 ps at its probe to +6.7 ps and hold at FF from -2.1 ps to +4.3 ps, with a clean route in 45 minutes. The top's round routed clean in 44 minutes, with untouched clock nets keeping their wires. It took the slew misses at SS from 24 pins to 1, but setup at SS went from -19.7 ps at the probe to -28.6 ps, and hold at FF, which had passed at the probe, to -19.7 ps (Open items). ``make signoff`` builds the views after both levels' sign-off runs. Nothing in the folder is kept in the repository.

The run of f0bba31 wrote the 22 files below with their manifest. The manifest gives f0bba31+modified as the commit of both the layout and the views. The suffix marks a tracked file that differed from the commit while the views were written, and the only such file in that run's checkout is runs/signoff.csv, which ``signoff run --record`` writes.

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

In mode func the clock muxes hold scan_clk off the trees, and it reaches only the lockup latches at the heads of the partition chains (Scan). The func constraints of both levels therefore declare scan_clk and time the partition chains' scan inputs against it at those latches (scan_in[0] to scan_in[15] at the top). At the top these budgets count from scan_clk's mean arrival at the latches wherever the latches are seen, as in the flat timing session, and the partition's own count from its latches' clock pins. The hand-off gf_rx_func.sdc is written with the partitions as blocks and sees no latch, so in the run of f0bba31 it gives scan_in[0] to scan_in[15] no reference pin, and there they count from scan_clk's edge at its port. The step from a latch to its chain's first flop is bounded by one core_clk period and has no hold check, because scan_en holds SE at 0 and no flop takes SI in this mode. The view script still takes every path from the scan inputs out of the timing models, so the models of the run of f0bba31 hold no arcs from them, and these inputs are timed only on the netlists with SPEF and SDC. Each model is written with zero source latency, so the block's clock insertion is inside its arcs. The SRAMs have only a typical view, and every figure of a path through them is an estimate, derated by 10% in the constraints. Every cell and net is derated by 5% early and late.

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
     - from one third of the height to the north-west corner, pin centres from y = 88.52 um (core_clk) to 261.23 um

These are the outline and pins as built in the run of f0bba31, read from gf_rx.lef, gf_chan.lef and the top's routed database. The exact pin shapes are those of gf_rx.lef. The partition's pins are all on M5, the lanes on its south edge and every other pin on its north edge, with core_clk at x = 41.87 um, in the middle. The die areas of this build, 13,853 um2 for gf_chan and 139,085 um2 for gf_rx, are within the outline's limits of 13,860 and 139,100 um2. Builds after the run of f0bba31 move core_clk and scan_clk within the west pin row (Clocks and latency at the ports).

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

core_clk enters at the west edge and runs along a trunk of BUFx12f buffers to the middle of the partition row. Builds after the run of f0bba31 place core_clk and scan_clk side by side on the west edge level with the partitions' north edge (172.6 and 173.7 um), among the AXI4-Lite pins; before, they stood at 88.5 and 215.1 um. The last trunk buffer feeds the top's core clock mux and two branch buffers, each midway between the clock pins of two partitions. The top's registers are balanced to the partition pins' arrival plus the clock tree latency of the partition's slow view, and each SRAM clock pin has a buffer of its own beside it. Builds after the run of f0bba31 also clone each of the top's clock gates whose registers stretch over more than 50 um, one gate for each 50 um (scripts/gate_clones.tcl); no routed build of that structure stands yet. In each partition core_clk passes a port buffer on its way to the clock mux. The bank gate and the gates behind it stand beside that mux, the registers that shared a net with those gates hang on clones of the mux and of the bank gate, and only the register nets get trees, so the partition's tree is shallower than in the build of 7a195c5. The plan gives the budget and the structure aimed at (Clock trees), with the fixes of design review R16 to R25. The run records Top clock structure and Partition clock tree give the trials at the tree stage. The closing run was the first routed build of this structure, and the run of f0bba31 is the latest. The divider takes its clock from the output of the core clock mux, and cfg_clk runs from it to the cfg clock mux beside the AXI4-Lite slave in the north-west corner and on into its own tree.

The insertion delay below is the arrival of the clock's rising edge at the register and SRAM clock pins, from the clock port, with both levels' parasitics (the flat timing session). The middle of a pin's early and late arrival gives the earliest and latest figures, and their difference is the skew. The figures are those of build/reports/clocks.txt in the run of f0bba31.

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
     - 848.6 ps
     - 626.8 to 794.1 ps
     - 167.3 ps
   * - core_clk, each partition
     - 6,027
     - SS
     - 686.6 to 687.6 ps
     - 600.2 to 643.1 ps
     - 42.0 ps
   * - core_clk, all
     - 30,444
     - SS
     - 848.6 ps
     - 600.2 to 794.1 ps
     - 193.9 ps
   * - core_clk, all
     - 30,444
     - FF
     - 586.4 ps
     - 378.4 to 549.6 ps
     - 171.2 ps
   * - cfg_clk
     - 100
     - SS, FF
     - 654.1 ps, 408.7 ps
     - 605.2 to 610.7 ps at SS
     - 5.5 ps at SS
   * - lane{k}_rclk
     - 1,087 each
     - SS, FF
     - 151.4 to 152.0 ps, 89.1 to 90.0 ps
     - 131.4 to 139.7 ps at SS
     - at most 7.8 ps

The specification's targets are 595 ps of insertion and 100 ps of skew for core_clk through the hierarchy, 714 ps for cfg_clk, and 350 ps with 80 ps of skew for each lane clock. core_clk misses both targets at SS and the skew target at FF, while its insertion at FF is within 595 ps (Open items). Its earliest sink is u_chan0/u_weight/partial[455] and its latest u_combine/u_even/wait_sums_q[44], which sits behind the tree builder's delay buffers on the deepest gated net of the even engine. cfg_clk and the lane clocks meet their targets. At SS core_clk had 845.5 ps of insertion and 197.8 ps of skew in the closing run (c9e6668), and 1,013.7 ps and 235.9 ps in the second full pass (commit 7a195c5), before the trunk and the shallower partition tree.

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
     - 671.5 ps
     - 515.6 ps
     - 426.9 ps
   * - gf_rx
     - cfg_clk
     - 607.5 ps
     - 462.5 ps
     - 379.5 ps
   * - gf_rx
     - scan_clk, mode shift
     - 725.3 ps
     - 546.1 ps
     - 444.3 ps
   * - gf_chan
     - core_clk
     - 346.6 ps
     - 258.2 ps
     - 208.6 ps
   * - gf_chan
     - lane0_rclk, lane1_rclk
     - 135.2 ps, 133.9 ps
     - 99.3 ps, 98.3 ps
     - 79.6 ps, 78.8 ps

Sign-off's clocks check passes at both levels in the run of f0bba31. At the top every core_clk port register lies within 37.3 ps of the mean at SS (limit 45.2 ps), and the worst clock-pin slew is 24.1 ps at TT (limit 60 ps).

The timing models carry each clock's path from its pin to the registers as min_clock_tree_path and max_clock_tree_path arcs. For the rising edge the models of the run of f0bba31 give:

.. list-table::
   :header-rows: 1

   * - model
     - clock
     - SS
     - TT
     - FF
   * - gf_chan
     - core_clk
     - 310.2 to 368.0 ps
     - 227.5 to 274.4 ps
     - 180.9 to 224.3 ps
   * - gf_chan
     - lane0_rclk
     - 118.7 to 133.9 ps
     - 88.5 to 99.7 ps
     - 71.4 to 81.0 ps
   * - gf_chan
     - lane1_rclk
     - 116.8 to 134.7 ps
     - 87.1 to 99.8 ps
     - 70.2 to 80.7 ps
   * - gf_chan
     - scan_clk
     - 64.3 to 65.7 ps
     - 48.2 to 49.3 ps
     - 39.2 to 40.0 ps
   * - gf_rx
     - core_clk
     - 384.1 to 808.2 ps
     - 301.0 to 649.7 ps
     - 253.3 to 558.5 ps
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
     - the lane clock's edge at its pin, with no reference pin in the gf_rx_func.sdc of the run of f0bba31; the lane registers see that edge 131.4 to 139.7 ps later at SS
   * - dec_valid, dec_first, dec_last, dec_data out
     - core_clk
     - 460 ps
     - core_clk at a register near the mean of the core tree (u_detect/u_corr_store/write_data_q[40] in the gf_rx_func.sdc of the run of f0bba31, with sign-off's mean at 671.5 ps at SS)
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
     - scan_clk at a register near the mean of its tree (u_combine/u_output/fifo_tail_q[1] in the gf_rx_shift.sdc of the run of f0bba31, with sign-off's mean at 725.3 ps at SS)

Each lane pin drives one input buffer in a 6 um strip along the south edge, straight below the partition pin that it feeds, and the partition takes the word into its lane receiver. Inputs are timed with the drive of BUFx4_ASAP7_75t_R. Outputs are timed into 4 fF on the decoder and scan ports and 10 fF on the AXI4-Lite ports and cfg_clk_o. A lane clock may stop and restart at any time. What the block does then, and which word losses it detects, is specified in the interface specification (Lane words, Resets). The lanes of all panels may be skewed by up to eight words against one another.

Resets
------

rst_n and cfg_rst_n are asynchronous, asserted low. Each reaches only a two-stage reset synchronizer (u_clocks/u_core_reset_sync and u_clocks/u_cfg_reset_sync), which asserts at once and releases on the second rising edge of its own clock. Every other register is reset synchronously from its domain's synchronized reset, so core_clk and the lane clocks must run while a reset is asserted. The cfg_clk divider is one of these registers and takes the core reset, so cfg_clk and cfg_clk_o stop low while rst_n is asserted and restart in a fixed phase after the release. The AXI4-Lite slave then takes its synchronous reset on the first two cfg_clk edges. The interface specification gives the edge counts (Resets). The testbenches hold rst_n low for 20 core_clk cycles. In the run of f0bba31 the four-state reset simulation passes on the RTL and on the synthesized netlists of both levels, with no register preset.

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

The specification allows 3% of static drop per rail, shared as 0.5% in the partition and 2.5% at the top, with 4 mW for each 256x64 SRAM and 6 mW for each 256x128 SRAM. The drops add at each partition's position, taken at its centre (x = 120.1, 215.8, 311.5 and 407.2 um, y = 90.1 um for VDD and 89.7 um for VSS). The figures are those of build/reports/ir.txt in the run of f0bba31, from the drop analysis of both sign-off runs.

.. list-table::
   :header-rows: 1

   * - rail
     - partition's own worst drop
     - top's drop at each partition (u_chan0 to u_chan3)
     - sum at the worst partition
     - top's worst anywhere
     - partition plus top's worst
   * - VDD
     - 2.11 mV (0.30%)
     - 0.05, 0.04, 0.05, 0.08 mV
     - 2.19 mV (0.31%) at u_chan3
     - 10.90 mV (1.56%)
     - 1.86%
   * - VSS
     - 2.10 mV (0.30%)
     - 0.06, 0.02, 0.07, 0.05 mV
     - 2.17 mV (0.31%) at u_chan0 and u_chan2
     - 11.20 mV (1.60%)
     - 1.90%

Sign-off's power analysis at the testbench's workload (TT, mode func) gives 12.06 mW for the partition and 78.50 mW for gf_rx. The top's figure was 126.75 mW in the continued run of b1e7f9a, and the cause of the difference has not been read. In the top's analysis the partitions and the SRAMs draw only what their Liberty views and the configured macro power give, so sign-off marks the top's power and drop as estimates. The top's drop at the partition positions, at most 0.08 mV, is also far below the closing run's 1.66 to 3.47 mV, and its cause has not been read either. The top's worst drop on both rails lies at the correlation SRAMs, at u_detect/u_corr_store/g_macro[1] for VDD and g_macro[2] for VSS.

M7 tracks left free
-------------------

The chip reserves a third of the M7 tracks over the block for its own routes. The top obstructs M7 for itself in 85 vertical stripes of 32 tracks (2.048 um) in every 96 (6.144 um), over the whole height of the die, the first from x = 4.096 um, so stripe n covers x = 4.096 + 6.144 n to 6.144 + 6.144 n um (n = 0 to 84). The block has no shape on M7 inside these stripes. In the final DEF of the routed top of the run of f0bba31 no wire or via of a supply or signal net on M7 lies inside the stripes, as in the closing run, whose routed top had 4,664 supply and 106 signal wires and vias on M7. The abstract of the run of f0bba31 obstructs M7 in the 86 pieces between the stripes, the last from x = 522.240 um to the east edge at 527.256 um. The top's own M7 signal routes and supply straps lie in the other two thirds. M8 and M9 are obstructed over the whole block by the supply grid, so the chip's routes over the block are on M7 alone.

Scan
----

gf_rx has 19 scan chains, each on one clock tree. Chains 4p to 4p+3 pass through partition p, entering at its scan_in[i] and leaving at its scan_out[i]. Chains 16 and 17 are the top's core_clk flops and chain 18 its cfg_clk flops. In mode shift every clock mux selects scan_clk and every clock gate passes it, so every flop of the block shifts on scan_clk. At the top scan_clk runs on a buffered trunk of its own beside the core_clk trunk, to the core clock mux and to the four partition scan_clk pins; the cfg clock mux takes it at the port buffer behind the shift balance cells. The kit's scan flop has only an inverting output, so a chain of odd length delivers its pattern inverted at scan_out.

Each partition chain enters through a lockup latch (DLLx1, open while scan_clk is low, instances scan_lockup_0 to scan_lockup_3 in each partition) between the partition's scan_in buffer and the chain's first flop. The latch is clocked by the partition's scan_clk pin ahead of its port buffer. It closes on the edge that launches the tester's bit and opens half a period later, so the first flop takes that bit on the same edge whatever its tree adds, and no delay cells stand ahead of it. The latch adds no shift cycle and does not invert. No latch stands inside a chain, since each chain stays on one tree. The top's own chains 16 to 18 have no latch. The flop counts below are those of the routed databases of the run of f0bba31 and of its scan shift simulation.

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

Each partition has 8,188 scan flops and the top 6,422 of its own. The longest chains have 3,162 flops, so one shift takes about 31.6 us at 100 MHz. The 13 flops with an asynchronous reset in each partition (its reset flop and three two-stage synchronizers in each lane receiver), the four stages of the top's two reset synchronizers and the cfg_clk divider (u_clocks/divide_q, design review R24) are not scan flops and lie on no chain. The top's core_clk chains 16 and 17 begin and end at decoder output registers (u_combine/u_output), so that their scan ports are timed against the decoder registers' clock arrival. In mode shift scan_mode takes rst_n around the core reset synchronizer to the core registers. The shift of every chain is simulated on the netlists (make scan-sim). In the run of f0bba31 every chain of both levels shifted end to end on the routed netlists, the partition chains through their lockup latches, and each chain delayed its pattern by its flop count. In mode func scan_en holds SE at 0, so no flop takes a latch's output, and make check-scan-enable shows that each latch feeds SI pins alone. No pattern is captured through the functional logic, and no fault coverage has been measured.

The partition abstract
----------------------

The top is built and signed off against the partition's abstract and timing models, which are written from the routed partition (make views-chan) in the same way as the hand-off views. The LEF abstract is write_abstract_lef with every used layer from M1 to M6 obstructed over the partition's core, its pins on M5 and its M6 straps as supply pins. Each timing model is written by write_timing_model in its own OpenROAD session, so that the clock-to-output of one corner never mixes with another's, with the partition's extracted parasitics, its functional constraints without the input drivers (the top times its own) and with scan_clk declared for the lockup latches, no arcs from the scan inputs, rst_n timed against core_clk alone and zero source latency. The partition's Gray pointers and lane resets are bounded inside the partition and do not appear in its model. In the run of f0bba31 the views that the top was built against are the same files as the partition's hand-off views, and their clock tree paths are given in Clocks and latency at the ports. Top-level figures that rest on these models are estimates. The flat timing session links both netlists with both levels' parasitics and gives the figures across the hierarchy.

Reports across the four instances
---------------------------------

``make reports`` (part of ``make signoff``) writes four reports into build/reports from the flat timing sessions of ``make checks`` and from the sign-off runs' drop analysis. The figures below are those of the run of f0bba31, whose check tables are kept in its run record (Whole run of f0bba31, The rest of the run, in the next session).

.. list-table::
   :header-rows: 1

   * - report
     - contents
     - figures in the run of f0bba31
   * - timing.txt
     - the worst setup and hold slack of every clock in each mode at SS and FF, for each of u_chan0 to u_chan3 where it stands, for paths into, inside and out of it, and for the top's own paths, with the worst path of each kind
     - 4 of the 262 worst paths negative, all on core_clk in mode func, summarized in the table below
   * - gray.txt
     - the 16 Gray pointer buses, each bus's delay to the first synchronizer flop and its bit-to-bit spread at SS and FF, against 450 ps and 100 ps
     - at most 165.5 ps and 56.9 ps at SS and 85.9 ps and 30.7 ps at FF, within 0.1 ps of each other in the four instances, no miss
   * - clocks.txt
     - insertion and skew of every clock at each instance and at the top's own sinks, at SS and FF
     - as in Clocks and latency at the ports, with core_clk through the hierarchy the miss at both corners
   * - ir.txt
     - the drop of each rail in the partition and at each partition's position in the top, and their sum against 3%
     - as in Power grid and bumps, no miss

The worst slack of core_clk, the only clock that misses anywhere, in ps, by instance and kind of path, from timing.txt of the run of f0bba31:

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
     - +44.2
     - +86.9
     - +43.3
     - -4.7
     -
   * - func, SS, setup, core_clk
     - inside
     - +51.8
     - +51.8
     - +51.8
     - +51.8
     -
   * - func, SS, setup, core_clk
     - out
     - -8.3
     - +179.0
     - +309.0
     - +29.6
     - +11.8
   * - func, SS, hold, core_clk
     - inside, out
     - +25.1, +46.9
     - +25.1, +27.0
     - +25.1, +36.9
     - +25.1, +38.6
     - -0.4
   * - func, FF, hold, core_clk
     - inside, out
     - +9.7, +14.0
     - +9.7, +11.7
     - +9.7, +15.3
     - +9.7, +17.7
     - -19.7

The worst setup paths into u_chan0 and u_chan1 run from u_detect/u_estimate/message_keep to the partition's est_keep, and those into u_chan2 and u_chan3 from u_registers/cfg_addr[1] to its cfg_addr_q[1]. The worst path out of u_chan0 runs from its u_lanes/u_deskew/rx_state[1] to u_lockstep/rx_pop[1]. The top's own worst setup path runs from dec_ready to u_combine/u_output/dec_data[61], the endpoint of sign-off's setup miss, with +11.8 ps here against -28.6 ps at sign-off, and the cause of that difference has not been read. The top's own hold misses run from dec_ready to u_combine/u_output/state_q[0] at SS and from u_combine/u_sum/word_valid[0] to u_combine/u_even/fetch_valid_q at FF. Every path on the lane clocks, cfg_clk, cfg_clk_o and scan_clk has positive slack in mode func at SS and FF. In mode shift every path has positive slack at both corners, with hold at least +27.7 ps at SS and +8.4 ps at FF.

Open items
----------

The block is signed off at neither level. The locked limits allow 1.5 times the planned cell count, 39,000 logic cells for gf_chan and 24,750 for the top's own logic, and both levels exceed it. gf_chan passes every sign-off check but size: in the run of f0bba31 it gave SIGNOFF PASS with 27 checks under the earlier bar of 78,000 logic cells, and in the run of 2de58bf, under the locked bar, SIGNOFF OPEN with 26 checks passed and size open. In the run of f0bba31 gf_rx gives SIGNOFF FAIL. The top's check levels failed only because the restart began both sign-off runs together, so the top's run read the partition's run folder while the partition's new run had emptied it. Run alone once the partition's run had ended, levels passes, and ``make signoff`` now starts the top's sign-off only after the partition's. The top's checks slack and electrical are open, and its other 26 checks pass. Of the project's own checks, flat timing in mode func and the clock tree fail. The Gray bus, utilization, SLVT share, lane latency and scan enable checks pass, as do the scan shift and four-state reset simulations and the static drop report. Each miss below but the levels check stands in signoff/pending with its figure, cause and attempts. Figures of gf_rx's sign-off rest on the partition's timing models and are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - figure in the run of f0bba31
     - cause
     - effect at the chip
   * - cell counts
     - gf_chan 51,485 logic cells (buffers and ties aside) against sign-off's bar of 39,000; the top's own logic 33,500 against 24,750; 268,618 cells in all, the four partitions and the top's own, against about 120,500 placed cells in the specification (the figures of sign-off's size check in the runs of f0bba31 and 2de58bf)
     - synthesis with the ABC speed script, whose mapping rounds duplicate logic; the small arithmetic modules kept as modules of their own, so that their constant rows are not simplified; and flops whose cells give only an inverted output, which brings about 4,300 inverters to the partition's 8,217 flops and about 2,700 to the top's 6,428 (signoff/pending, gf_chan:size and gf_rx:size)
     - none on the outlines, which meet the specification at its starting utilization (Outline and pins); leakage and switching power follow the larger count, so the chip's power budget takes the measured figures (Power grid and bumps) and not the planned size
   * - top setup
     - -28.6 ps at SS (13 endpoints), dec_ready to u_combine/u_output/dec_data[61]; +72.4 ps at TT and +130.4 ps at FF
     - the ECO round's route session routes every signal net again from a new global route, and this reroute took 74 ps from the path against the slow session's estimate of +45.5 ps (-19.7 ps at the probe before the round)
     - the block does not meet 1,105.92 MHz at SS
   * - top hold
     - -19.7 ps at FF in func and shift (8 endpoints), u_combine/u_sum/word_valid[0] to u_combine/u_even/fetch_valid_q, into the gated registers of the even engine; +2.7 ps at TT and +6.1 ps at SS
     - not read, but hold passed at every corner at the probe, so the round's repairs or its reroute made the miss
     - eight endpoints inside the block miss hold at FF
   * - top slew
     - 1 pin over 0.32 ns at SS in both modes (u_detect/u_corr_store/write_data_q[227]/D, 0.3246 ns), none at TT and FF, against 24 pins at the probe; capacitance passes
     - the reroute moves nets between layers and lengths, which no slew margin of the round covers
     - none at the ports
   * - top sign-off check levels
     - failed in the restart, passes when run alone
     - both sign-off runs began together in the restart
     - none
   * - flat timing across the hierarchy
     - mode func: setup -8.3 ps at SS (2 endpoints, u_chan0/u_lanes/u_deskew/rx_state[1] to u_lockstep/rx_pop[1], and u_registers/cfg_addr[1] to u_chan3/cfg_addr_q[1] at -4.7 ps), hold -0.4 ps at SS (1, dec_ready to u_combine/u_output/state_q[0]) and -19.7 ps at FF (8, the endpoints of the top hold row); mode shift passes at both corners
     - the setup misses are paths between partition and top that come a few ps short when both levels are timed flat, and the hold misses are the top's own paths after its ECO round
     - the functional timing of the whole block is not closed, while its shift timing is
   * - core_clk insertion and skew
     - 848.6 ps with 193.9 ps of skew at SS, and 586.4 ps with 171.2 ps at FF, against 595 ps and 100 ps (Clocks and latency at the ports)
     - about 150 ps of fixed path ahead of the partition's clock gates (port buffer, clock mux, two BUFx24, the bank gate), a second gate level and four BUFx12 levels, to which the partition's other trees are balanced (349 to 394 ps of its own), about 257 to 290 ps from the port to the partition pins at the top, and the tree builder's delay buffers ahead of the even engine's deepest gated net
     - the chip's core_clk tree must be balanced against a block latency above the specification's 595 ps

Sign-off's DRC deck ran on 287 of the top's 1,431 windows and on 36 of the partition's 153, and the other windows were not checked in this run. The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and at the top it traces the partition only to its pins. Scan capture through the functional logic and fault coverage have not been measured in any build, so the chip's test plan must supply them (Scan).

Commits 4aa7c2a and 5d7e0b6 came after the run of f0bba31. The first clones the top's clock gates, and the second moves core_clk and scan_clk to the height of the partitions' north edge (Clocks and latency at the ports). On a copy of the placed top of f0bba31 the gate clones brought the top's latest clock sink at global route from 922.3 to 726.3 ps, and a new placement of its synthesized top with both changes put the latest sink at 652.4 ps at the tree step (run record Clock gate clones). Neither change has a finished routed run, so the figures of this document do not include them.

The hand-off views and reports of release 1.0 remain those of the closing run of c9e6668 (run record Closing run). Its partition missed setup by 335.0 ps at SS, its outlines exceeded their limits, and both of its ECO rounds stopped in their first repair session, so its views differ from those described here in outline, pins and timing.
