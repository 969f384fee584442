Integration
===========

gf_rx is delivered as one hard block of 527.688 x 264.060 um in the ASAP7 kit, routed on M1 to M7 with its supply grid on M7 to M9. It holds four copies of the hardened channel partition gf_chan (u_chan0 to u_chan3, west to east along the south edge), ten SRAM macros and about 41,400 placed cells of its own. The chip places gf_rx as a macro, feeds its supply through bumps on M9, and routes its own signals over the block in the third of the M7 tracks that the block leaves free. The ports, the lane word format, the decoder stream and the registers are specified in the interface specification (Interface, sections Ports of gf_rx, Lane words, Decoder output, Registers and Partition gf_chan), which this document does not repeat.

Every measured figure in this document comes from the closing run of ``make signoff`` from a clean checkout of commit c9e6668 (run record Closing run). They are read from that run's sign-off reports, its four-instance reports, its hand-off views with their manifest and the routed databases from which the views were written. A figure from an earlier build names its commit. The block is not signed off (Open items). A later commit, 81f41ac, changes the outlines and the partition's clock entry, and no build of it is described here.

Hand-off views
--------------

``make handoff`` writes every view into build/handoff (HANDOFF_DIR) from the final databases of the flow folder (HANDOFF_FROM, by default the FLOW_DIR of the build), together with manifest.txt, which lists each file with its level, view, mode or corner and the commits of the layout and of the scripts that wrote it. It ends by timing each level again at SS in mode func from its hand-off netlist, SPEF, SDC and timing models alone (logs/gf_chan_readback.txt and logs/gf_rx_readback.txt). In the closing run this gives setup -335.0 ps and hold +9.0 ps for gf_chan, and setup -68.1 ps and hold +9.8 ps for gf_rx, the same as sign-off's figures at SS. The final database of each level is meant to be the one after its ECO round, in which the failing modes and corners of sign-off's timing check are repaired and the level is routed again (Constraints and flow, ECO round). In the closing run both rounds stopped in their first repair session on RSZ-0089, because that session loaded no wire estimate, and each kept its level's routed database. The views of that run are therefore written from the routed databases without ECO changes (run record Closing run, The ECO round). ``make signoff`` builds the views after both levels' sign-off runs. Nothing in the folder is kept in the repository.

The closing run wrote the 22 files below with their manifest. The manifest gives c9e6668+modified as the commit of both the layout and the views. The suffix marks a tracked file that differed from the commit while the views were written, and the only such file in that run's checkout is runs/signoff.csv, which ``signoff run --record`` writes.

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

In mode func the clock muxes hold scan_clk off the trees, and it reaches only the lockup latches at the heads of the partition chains (Scan). The func constraints of both levels therefore declare scan_clk and time the partition chains' scan inputs against it at those latches (scan_in[0] to scan_in[15] at the top). At the top these budgets count from scan_clk's mean arrival at the latches, as the partition's own count from its latches' clock pins. The step from a latch to its chain's first flop is bounded by one core_clk period and has no hold check, because scan_en holds SE at 0 and no flop takes SI in this mode. The view script still takes every path from the scan inputs out of the timing models, so the closing run's models hold no arcs from them, and these inputs are timed only on the netlists with SPEF and SDC. Each model is written with zero source latency, so the block's clock insertion is inside its arcs. The SRAMs have only a typical view, and every figure of a path through them is an estimate, derated by 10% in the constraints. Every cell and net is derated by 5% early and late.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 527.688 x 264.060 um, origin at the south-west corner
   * - partitions
     - 83.794 x 165.588 um each, R0, lower-left corners at x = 78.288, 174.096, 269.856 and 365.664 um, y = 7.080 um
   * - accumulator SRAMs
     - three beside u_chan0 (MY, lower-left corners at x = 4.096, 28.816 and 53.536 um) and three beside u_chan3 (R0, at x = 457.432, 482.152 and 506.872 um), all at y = 88.704 um
   * - correlation SRAMs
     - four in one row along the north edge above the middle of the partition row, from x = 225.404 to 302.284 um at y = 220.992 um, in back-to-back pairs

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
     - east of the correlation SRAM row, pin centres from x = 315.08 to 524.89 um
   * - core_clk, rst_n, cfg_rst_n, cfg_clk_o, axi_*, scan_clk, scan_en, scan_mode, scan_in, scan_out
     - west
     - M4
     - from one third of the height to the north-west corner, pin centres from y = 88.62 um (core_clk) to 261.52 um

These are the outline and pins as built in the closing run, read from gf_rx.lef, gf_chan.lef and the top's routed database. The exact pin shapes are those of gf_rx.lef. The partition's pins are all on M5, the lanes on its south edge and every other pin on its north edge, with core_clk at x = 41.92 um, in the middle. The die areas of this build exceed the limits of the outline (Open items).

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

core_clk enters at the west edge and runs along a trunk of BUFx12f buffers to the middle of the partition row. Builds after the run of f0bba31 place core_clk and scan_clk side by side on the west edge level with the partitions' north edge (172.6 and 173.7 um), among the AXI4-Lite pins; before, they stood at 88.5 and 215.1 um. The last trunk buffer feeds the top's core clock mux and two branch buffers, each midway between the clock pins of two partitions. The top's registers are balanced to the partition pins' arrival plus the clock tree latency of the partition's slow view, and each SRAM clock pin has a buffer of its own beside it. Builds after the run of f0bba31 also clone each of the top's clock gates whose registers stretch over more than 50 um, one gate for each 50 um (scripts/gate_clones.tcl); no routed build of that structure stands yet. In each partition the bank gate and the gates behind it stand beside the partition's clock mux, the registers that shared a net with those gates hang on clones of the mux and of the bank gate, and only the register nets get trees, so the partition's tree is shallower than in the build of 7a195c5. The plan gives the budget and the structure aimed at (Clock trees), with the fixes of design review R16 to R25. The run records Top clock structure and Partition clock tree give the trials at the tree stage, and the closing run is the first routed build of this structure. The divider takes its clock from the output of the core clock mux, and cfg_clk runs from it to the cfg clock mux beside the AXI4-Lite slave in the north-west corner and on into its own tree.

The insertion delay below is the arrival of the clock's rising edge at the register and SRAM clock pins, from the clock port, with both levels' parasitics (the flat timing session). The middle of a pin's early and late arrival gives the earliest and latest figures, and their difference is the skew. The figures are those of build/reports/clocks.txt in the closing run.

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
     - 845.5 ps
     - 594.2 to 792.0 ps
     - 197.8 ps
   * - core_clk, each partition
     - 6,027
     - SS
     - 709.2 to 719.9 ps
     - 611.7 to 673.0 ps
     - 51.3 ps
   * - core_clk, all
     - 30,444
     - SS
     - 845.5 ps
     - 594.2 to 792.0 ps
     - 197.8 ps
   * - core_clk, all
     - 30,444
     - FF
     - 604.1 ps
     - 377.9 to 566.7 ps
     - 188.8 ps
   * - cfg_clk
     - 100
     - SS, FF
     - 662.7 ps, 421.2 ps
     - 614.9 to 618.2 ps at SS
     - 3.3 ps at SS
   * - lane{k}_rclk
     - 1,087 each
     - SS, FF
     - 155.3 to 168.4 ps, 92.4 to 101.3 ps
     - 133.2 to 154.7 ps at SS
     - at most 14.6 ps

The specification's targets are 595 ps of insertion and 100 ps of skew for core_clk through the hierarchy, 714 ps for cfg_clk, and 350 ps with 80 ps of skew for each lane clock. core_clk misses both at SS and its insertion at FF too (Open items). cfg_clk and the lane clocks meet them. In the second full pass (commit 7a195c5), before the trunk and the shallower partition tree, core_clk had 1,013.7 ps of insertion and 235.9 ps of skew.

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
     - 645.9 ps
     - 501.3 ps
     - 418.5 ps
   * - gf_rx
     - cfg_clk
     - 616.7 ps
     - 474.9 ps
     - 393.3 ps
   * - gf_rx
     - scan_clk, mode shift
     - 998.0 ps
     - 728.9 ps
     - 582.2 ps
   * - gf_chan
     - core_clk
     - 339.5 ps
     - 251.5 ps
     - 202.6 ps
   * - gf_chan
     - lane0_rclk, lane1_rclk
     - 145.5 ps, 136.0 ps
     - 107.3 ps, 100.4 ps
     - 86.5 ps, 80.8 ps

The timing models carry each clock's path from its pin to the registers as min_clock_tree_path and max_clock_tree_path arcs. For the rising edge the closing run's models give:

.. list-table::
   :header-rows: 1

   * - model
     - clock
     - SS
     - TT
     - FF
   * - gf_chan
     - core_clk
     - 291.3 to 359.9 ps
     - 214.0 to 270.9 ps
     - 170.3 to 223.2 ps
   * - gf_chan
     - lane0_rclk
     - 120.2 to 146.3 ps
     - 90.4 to 110.5 ps
     - 73.4 to 90.6 ps
   * - gf_chan
     - lane1_rclk
     - 115.8 to 135.6 ps
     - 86.9 to 101.5 ps
     - 70.2 to 82.7 ps
   * - gf_chan
     - scan_clk
     - 64.4 to 65.5 ps
     - 48.4 to 49.2 ps
     - 39.3 to 39.9 ps
   * - gf_rx
     - core_clk
     - 371.6 to 805.2 ps
     - 297.0 to 660.2 ps
     - 254.1 to 575.3 ps
   * - gf_rx
     - lane0_rclk to lane7_rclk
     - 9.9 to 11.7 ps
     - 6.3 to 7.5 ps
     - 4.7 to 5.5 ps

The lane clock paths of gf_rx's model cover only the top's own buffers, because the lane trees lie inside the partition models that it contains. For balancing the chip's clock tree, the flat figures above give the block's insertion.

The port budgets below count from the clock's arrival at a register of the block near the mean of its tree (the reference pin of each set_input_delay and set_output_delay in the hand-off SDC). The chip therefore clocks the registers on the other side of the decoder interface at the block's mean core_clk arrival, or takes the difference from the budget. Two kinds of port have no such reference. The AXI4-Lite ports are timed against cfg_clk_o at its pin. The lane inputs are timed against the lane clock's edge at its pin, because the top has no register of its own on a lane clock.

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
     - the lane clock's edge at its pin, with no reference pin in the closing run's gf_rx_func.sdc; the lane registers see that edge 133.2 to 154.7 ps later at SS
   * - dec_valid, dec_first, dec_last, dec_data out
     - core_clk
     - 460 ps
     - core_clk at a register near the mean of the core tree (u_combine/u_sum/pair_q_q[32] in the closing run's gf_rx_func.sdc, with sign-off's mean at 645.9 ps at SS)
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
     - scan_clk at a register near the mean of its tree (u_detect/u_corr_store/select_q[12] in the closing run's gf_rx_shift.sdc, with sign-off's mean at 998.0 ps at SS)

Each lane pin drives one input buffer in a 6 um strip along the south edge, straight below the partition pin that it feeds, and the partition takes the word into its lane receiver. Inputs are timed with the drive of BUFx4_ASAP7_75t_R. Outputs are timed into 4 fF on the decoder and scan ports and 10 fF on the AXI4-Lite ports and cfg_clk_o. A lane clock may stop and restart at any time. What the block does then, and which word losses it detects, is specified in the interface specification (Lane words, Resets). The lanes of all panels may be skewed by up to eight words against one another.

Resets
------

rst_n and cfg_rst_n are asynchronous, asserted low. Each reaches only a two-stage reset synchronizer (u_clocks/u_core_reset_sync and u_clocks/u_cfg_reset_sync), which asserts at once and releases on the second rising edge of its own clock. Every other register is reset synchronously from its domain's synchronized reset, so core_clk and the lane clocks must run while a reset is asserted. The cfg_clk divider is one of these registers and takes the core reset, so cfg_clk and cfg_clk_o stop low while rst_n is asserted and restart in a fixed phase after the release. The AXI4-Lite slave then takes its synchronous reset on the first two cfg_clk edges. The interface specification gives the edge counts (Resets). The testbenches hold rst_n low for 20 core_clk cycles. In the closing run the four-state reset simulation passes on the routed netlists with no register preset, and its RTL run did not start, because Icarus could not elaborate the RTL (Open items).

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - during the reset
     - after the release
   * - rst_n
     - everything: the register file and every setting, the detection state and the accumulator regions, each partition (its own reset flop, asserted at once and released one core_clk edge after the top's), each lane receiver, the AXI4-Lite slave
     - dec_valid is 0 from the third core cycle; the AXI4-Lite readies and responses are 0 at once; cfg_clk_o stops low
     - cfg_clk_o restarts, and the readies rise at its third rising edge; every panel joins at the first slot header of its lanes
   * - cfg_rst_n
     - the AXI4-Lite slave alone
     - the readies and responses are 0 at once, a transfer in progress gets no response; cfg_clk_o, the settings and the datapath keep running
     - the readies rise at the third rising edge of cfg_clk after the release; a write whose AW and W had both been taken before the reset is still performed
   * - LANE_RESET bit k
     - lane k's buffer, pointers and deskew state, after the panel has left the active mask
     - lane k's words are dropped and its panel is out of the sum
     - the panel rejoins at a slot header that its lanes and the active panels reach with the same slot number
   * - lane k's clock stopped
     - as LANE_RESET bit k, until the clock runs again
     - as LANE_RESET bit k
     - as LANE_RESET bit k

A recommended sequence is to start core_clk and every lane clock, assert rst_n and cfg_rst_n for at least 20 core_clk cycles, release them, wait for axi_awready and axi_arready, and program the registers before the first slot header that should be received. The fabric receives no cfg_clk_o edge while rst_n is asserted. The clock-presence flops of the lane receivers are reset by rst_n alone, so a lane clock that starts after the release is still seen, and its panel joins at the next header.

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

The specification allows 3% of static drop per rail, shared as 0.5% in the partition and 2.5% at the top, with 4 mW for each 256x64 SRAM and 6 mW for each 256x128 SRAM. The drops add at each partition's position, taken at its centre (x = 120.2, 216.0, 311.8 and 407.6 um, y = 90.1 um for VDD and 89.7 um for VSS). The figures are those of build/reports/ir.txt in the closing run, from the drop analysis of both sign-off runs.

.. list-table::
   :header-rows: 1

   * - rail
     - partition's own worst drop
     - top's drop at each partition (u_chan0 to u_chan3)
     - sum at the worst partition
     - top's worst anywhere
     - partition plus top's worst
   * - VDD
     - 1.76 mV (0.25%)
     - 2.10, 3.17, 1.66, 3.06 mV
     - 4.93 mV (0.70%) at u_chan1
     - 11.20 mV (1.60%)
     - 1.85%
   * - VSS
     - 1.78 mV (0.25%)
     - 2.93, 2.33, 3.47, 1.68 mV
     - 5.24 mV (0.75%) at u_chan2
     - 10.60 mV (1.51%)
     - 1.77%

Sign-off's power analysis at the testbench's workload (TT, mode func) gives 11.9 mW for the partition and 126.4 mW for gf_rx. The top's worst drop on both rails lies at the correlation SRAMs, at u_detect/u_corr_store/g_macro[3] for VDD and g_macro[0] for VSS.

M7 tracks left free
-------------------

The chip reserves a third of the M7 tracks over the block for its own routes. The top obstructs M7 for itself in 85 vertical stripes of 32 tracks (2.048 um) in every 96 (6.144 um), over the whole height of the die, the first from x = 4.096 um, so stripe n covers x = 4.096 + 6.144 n to 6.144 + 6.144 n um (n = 0 to 84). The block has no shape on M7 inside these stripes. The closing run's routed top has 4,664 supply and 106 signal wires and vias on M7, none of them inside, and its abstract obstructs M7 in the 86 pieces between the stripes, the last from x = 522.240 um to the east edge. The top's own M7 signal routes and supply straps lie in the other two thirds. M8 and M9 are obstructed over the whole block by the supply grid, so the chip's routes over the block are on M7 alone.

Scan
----

gf_rx has 19 scan chains, each on one clock tree. Chains 4p to 4p+3 pass through partition p, entering at its scan_in[i] and leaving at its scan_out[i]. Chains 16 and 17 are the top's core_clk flops and chain 18 its cfg_clk flops. In mode shift every clock mux selects scan_clk and every clock gate passes it, so every flop of the block shifts on scan_clk. At the top scan_clk runs on a buffered trunk of its own beside the core_clk trunk, to the core clock mux and to the four partition scan_clk pins; the cfg clock mux takes it at the port buffer behind the shift balance cells. The kit's scan flop has only an inverting output, so a chain of odd length delivers its pattern inverted at scan_out.

Each partition chain enters through a lockup latch (DLLx1, open while scan_clk is low, instances scan_lockup_0 to scan_lockup_3 in each partition) between the partition's scan_in buffer and the chain's first flop. The latch is clocked by the partition's scan_clk pin ahead of its port buffer. It closes on the edge that launches the tester's bit and opens half a period later, so the first flop takes that bit on the same edge whatever its tree adds, and no delay cells stand ahead of it. The latch adds no shift cycle and does not invert. No latch stands inside a chain, since each chain stays on one tree. The top's own chains 16 to 18 have no latch. The flop counts below are those of the closing run's routed databases and of its scan shift simulation.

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
     - 3,163
     - inverted
   * - 18
     - cfg_clk
     - first flop
     - 98
     - true

Each partition has 8,188 scan flops and the top 6,423 of its own. The longest chain has 3,163 flops, so one shift takes about 31.6 us at 100 MHz. The 13 flops with an asynchronous reset in each partition (its reset flop and three two-stage synchronizers in each lane receiver) and the four stages of the top's two reset synchronizers are not scan flops and lie on no chain. From the commit after the run of a882e62 the cfg_clk divider (u_clocks/divide_q) is not a scan flop either (design review R24), the top has 6,422 scan flops of its own, and the top's core_clk chains 16 and 17 begin and end at decoder output registers (u_combine/u_output), so that their scan ports are timed against the decoder registers' clock arrival. In mode shift scan_mode takes rst_n around the core reset synchronizer to the core registers. The shift of every chain is simulated on the netlists (make scan-sim). In the closing run every chain of both levels shifted end to end on the routed netlists, the partition chains through their lockup latches, and each chain delayed its pattern by its flop count. In mode func scan_en holds SE at 0, so no flop takes a latch's output, and make check-scan-enable shows that each latch feeds SI pins alone. No pattern is captured through the functional logic, and no fault coverage has been measured.

The partition abstract
----------------------

The top is built and signed off against the partition's abstract and timing models, which are written from the routed partition (make views-chan) in the same way as the hand-off views. The LEF abstract is write_abstract_lef with every used layer from M1 to M6 obstructed over the partition's core, its pins on M5 and its M6 straps as supply pins. Each timing model is written by write_timing_model in its own OpenROAD session, so that the clock-to-output of one corner never mixes with another's, with the partition's extracted parasitics, its functional constraints without the input drivers (the top times its own) and with scan_clk declared for the lockup latches, no arcs from the scan inputs, rst_n timed against core_clk alone and zero source latency. The partition's Gray pointers and lane resets are bounded inside the partition and do not appear in its model. In the closing run the views that the top was built against are the same files as the partition's hand-off views, and their clock tree paths are given in Clocks and latency at the ports. Top-level figures that rest on these models are estimates. The flat timing session links both netlists with both levels' parasitics and gives the figures across the hierarchy.

Reports across the four instances
---------------------------------

``make reports`` (part of ``make signoff``) writes four reports into build/reports from the flat timing sessions of ``make checks`` and from the sign-off runs' drop analysis. The figures below are those of the closing run, whose excerpts are kept in its run record (Closing run, Hand-off and reports).

.. list-table::
   :header-rows: 1

   * - report
     - contents
     - figures in the closing run
   * - timing.txt
     - the worst setup and hold slack of every clock in each mode at SS and FF, for each of u_chan0 to u_chan3 where it stands, for paths into, inside and out of it, and for the top's own paths, with the worst path of each kind
     - 30 of the 270 worst paths negative, summarized in the table below
   * - gray.txt
     - the 16 Gray pointer buses, each bus's delay to the first synchronizer flop and its bit-to-bit spread at SS and FF, against 450 ps and 100 ps
     - at most 166.0 ps and 54.3 ps at SS and 86.1 ps and 28.8 ps at FF, within 0.1 ps of each other in the four instances, no miss
   * - clocks.txt
     - insertion and skew of every clock at each instance and at the top's own sinks, at SS and FF
     - as in Clocks and latency at the ports, with core_clk's insertion and skew the two misses
   * - ir.txt
     - the drop of each rail in the partition and at each partition's position in the top, and their sum against 3%
     - as in Power grid and bumps, no miss

The worst slack of the clocks that miss somewhere, in ps, by instance and kind of path, from timing.txt of the closing run:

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
     - -111.3
     - -54.7
     - -141.0
     - -200.9
     -
   * - func, SS, setup, core_clk
     - inside
     - +44.4
     - +44.4
     - +44.4
     - +44.4
     -
   * - func, SS, setup, core_clk
     - out
     - -97.2
     - +286.8
     - +158.5
     - +69.9
     - -55.7
   * - func, FF, hold, core_clk
     - inside, out
     - +2.2, +10.1
     - +2.1, +8.8
     - +4.0, +16.6
     - +4.3, +16.7
     - -1.8
   * - func, SS, hold, scan_clk
     - into (scan_in to the lockup latches)
     - -177.0
     - -281.4
     - -360.4
     - -422.5
     -
   * - func, FF, hold, scan_clk
     - into (scan_in to the lockup latches)
     - -104.6
     - -153.1
     - -191.8
     - -188.0
     -
   * - shift, SS, hold, scan_clk
     - inside, out
     - -70.6, -270.3
     - -70.6, -211.1
     - -70.6, -79.7
     - -70.6, +114.4
     - +16.5
   * - shift, FF, hold, scan_clk
     - inside, out
     - -50.2, -164.0
     - -50.2, -123.8
     - -50.2, -58.6
     - -50.2, +52.7
     - -1.8

The worst setup paths into the partitions end at est_data (u_chan0, u_chan1) and cfg_data_q (u_chan2, u_chan3) behind the partition's hold cells. The worst path out of u_chan0 runs from its rx_state to u_lockstep/rx_pop, and the top's own from u_combine/u_output/read_valid to the clock gate of the even engine. The shift-mode misses inside the partitions are at the lane write pointers' first synchronizer flops, and those out of them at the top's register file and the four-panel sum's capture registers. Every path on the lane clocks, cfg_clk and cfg_clk_o has positive slack in mode func at SS and FF.

Open items
----------

The block is not signed off. Both sign-off runs of the closing run end in SIGNOFF FAIL. Part of that comes from rows of signoff/pending under which nothing failed any more (gf_chan rtl, and gf_rx gatesim, equiv, rtl, structure, crossings, power, ir and parasitics), which were removed after the run. The real misses of sign-off and of the project's own checks are listed here with their figures and causes. Each of them but the mutant figure, which a later run closed, stands in signoff/pending, together with the ECO round's stop (Hand-off views). gf_rx's levels check fails as well, because the partition's run fails. Figures of gf_rx's sign-off rest on the partition's timing models and are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - figure in the closing run
     - cause
     - effect at the chip
   * - partition setup
     - -335.0 ps at SS (96 endpoints) and -99.9 ps at TT, wgt_est_data to est_data
     - five HB4xp67 hold cells (590 ps) on each input from the top, put there by the flow's func hold repair and the shift repair
     - the block does not meet 1,105.92 MHz at SS
   * - partition hold
     - -1.5 ps at FF (4 endpoints) and -0.4 ps at TT (3) in func, scan_in[0] to scan_lockup_0/D; -1.1 ps at FF in shift, one endpoint
     - in func, the tree builder gave scan_clk a small tree over the four lockup latches (6 ps between them), which the flow does not time in that mode; the shift endpoint (u_corr_bank/u_best/entry[724] to u_lanes/u_monitor1/toggle_last) has no recorded cause
     - a few endpoints by less than 2 ps
   * - partition core_clk port buffer
     - core_clk meets logic with no buffer between
     - the clone of the clock mux takes the port directly beside the mux
     - none at the ports
   * - top setup and hold
     - setup -68.1 ps at SS (110 endpoints), u_chan0/rx_state to u_lockstep/rx_pop; hold -1.8 ps at FF in func and shift, one endpoint in u_combine/u_output
     - the partition's outputs to the lockstep cross the north band
     - the block does not meet 1,105.92 MHz at SS
   * - top clocks
     - port skew of core_clk 97.9 ps at SS (104.0 ps at FF) at u_combine/u_even/add_old_q[112], one of 143 port registers, against 45.2 ps; 63.7 ps of clock-pin slew at TT at the divider's flop (u_clocks/divide_q) against 60 ps
     - the even engine's gated branch, and the divider's leaf
     - one port register is clocked 97.9 ps after the mean arrival that the port budgets count from
   * - top slew
     - 2 pins over 0.32 ns at SS (0.330 ns) and 13 at FF (0.323 ns), in both modes
     - nets in u_lockstep and u_combine/u_odd
     - none at the ports
   * - outlines
     - gf_chan 83.794 x 165.588 um (13,875 um2 against 13,860), gf_rx 527.688 x 264.060 um (139,341 um2 against 139,100)
     - the flow sized each core from CORE_UTILIZATION and the synthesized area, which grew by 117 cells in the partition
     - the chip's floorplan takes the size of the LEF that it receives
   * - mutants at the top
     - 25 of 30 caught, 26 needed
     - the bench at c9e6668 lacks the run word_flush, which catches 26 of 30 in a later function-only sign-off run (run record Bench run word_flush)
     - none
   * - flat timing across the hierarchy
     - func SS setup on core_clk -200.9 ps (309 endpoints); func hold on scan_clk -422.5 ps at SS and -191.8 ps at FF (the 16 scan_in ports at the partitions' latches); func FF hold on core_clk -1.8 ps; shift hold -270.3 ps at SS (182 endpoints) and -164.0 ps at FF (246)
     - setup as in the two rows of partition and top setup; the other misses lie at the partitions' lockup latches, at the lane write pointers' first synchronizer flops in shift, and at top registers fed from the partitions in shift, with no cause recorded for the shift-mode ones
     - neither the functional nor the shift timing of the whole block is closed
   * - core_clk insertion
     - 845.5 ps with 197.8 ps of skew at SS, 604.1 ps at FF, against 595 ps and 100 ps
     - the top's trunk and the partition tree together (Clocks and latency at the ports)
     - the chip's core_clk tree must be balanced against a block latency above the specification's 595 ps
   * - reset simulation of the RTL
     - the RTL run did not start, and the routed netlists pass
     - Icarus could not elaborate a loop variable used as an array index in the correlation store's new write select
     - none on the delivered netlists

Commit 81f41ac, made after the closing run, fixes the outlines at their frozen values (partition die 83.700 x 165.510 um, top die 527.256 x 263.790 um), adds a buffer between the partition's core_clk port and its clock mux and rewrites the correlation store's write select in a form that Icarus elaborates. (A shift-mode hold exception on the partition's functional inputs in the same commit was withdrawn in 6d09342, since sign-off refuses ports timed for setup with hold cut.) The outline figures of a build of that commit therefore differ from those above, and none of its figures has been measured in a whole run. Scan capture through the functional logic and fault coverage have not been measured in any build, so the chip's test plan must supply them (Scan).

A later whole run from a clean checkout of a530ee3 (runs/2026-12-24-whole-run-a530ee3.rst) ends in SIGNOFF OPEN at both levels: every miss is on signoff/pending. Its partition, whose views a chip would take, passes every check but one hold endpoint (-2.4 ps at FF, inside the block), with setup +4.3 ps at SS and DRC, LVS and routing clean. Its top misses setup by 178.0 ps at SS and hold by 36.2 ps at FF after its ECO round, and port skew (122.7 ps) and one clock-pin slew (68.0 ps at TT); flat timing and core_clk insertion (919.8 ps, 188.3 ps of skew) stay open. The hand-off views and reports of release 1.0 remain those of the closing run above.
