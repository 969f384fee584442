gf_rx plan
==========

gf_rx is the grant-free uplink receiver of one 400 MHz FR2 carrier at 120 kHz subcarrier spacing. Four dual-polarized, analog-beamformed panels each deliver the carrier's resource elements (REs) over two serial lanes, one per polarization. A channel partition per panel (gf_chan, placed four times as u_chan0 to u_chan3, west to east) receives and aligns its lanes, correlates the DMRS of 16 occasions against HYPOTHESES Gold-sequence hypotheses on each of four receive beams, and weights the payload of each held device by the conjugate of its channel estimate. The top (gf_rx) stores the correlations, admits and selects devices jointly over the panels, sums the four panels' weighted payload, accumulates it over up to eight repetition slots in SRAM, and streams each device's sums and channel energy to the PUSCH decoder. Configuration is over AXI4-Lite.

The design is implemented in the ASAP7 kit and signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, with hold also at the fast corner. The ports, registers and arithmetic are specified in the interface document. The units are specified in the unit chapters at the end.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core_clk period
     - 904.2 ps
     - 9 x 122.88 MHz = 1,105.92 MHz
   * - slot
     - 138,240 cycles
     - 125 us
   * - carrier
     - 264 PRBs, 3,168 subcarriers, 14 symbols
     - 400 MHz at 120 kHz
   * - RE rate of one polarization
     - 0.321 a cycle
     - 3,168 x 14 x 8,000 / 1,105.92 MHz
   * - lane word rate
     - at most 0.707 a cycle
     - 781.25 MHz / 1,105.92 MHz
   * - partition capacity
     - one RE position (two REs) a cycle
     - the lockstep pops at most once a cycle
   * - occasions
     - 16 of 1 to 6 PRBs, contiguous from a programmed PRB
     - 96 of 264 PRBs at 6 PRBs
   * - payload of a device in a slot
     - 576 RE positions, 192 accumulator words
     - 72 subcarriers x 8 symbols, three sums a word
   * - accumulator
     - 1,536 words in six 256x128 macros
     - 8 devices x 192 words
   * - correlation store
     - 256 words of 64 bits for each hypothesis
     - 4 panels x 4 beams x 16 occasions

Every lane carries the same number of words between slot headers, at no more than the word rate of a lane at -200 ppm. A lane's frequency offset therefore only moves idle cycles, and the elastic buffers absorb phase and skew but never a rate difference. The carrier width, the first occasion PRB and the occasion width are registers, so the testbench runs on narrow carriers.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - core_clk
     - 904.2 ps
     - port, from the chip PLL
     - datapath, correlation store, accumulator, operating registers
   * - cfg_clk
     - 1,808.4 ps
     - core_clk divided by two at the top, synchronous
     - AXI4-Lite slave; forwarded on cfg_clk_o
   * - lane0_rclk to lane7_rclk
     - 1,279.7 ps (781.25 MHz + 200 ppm)
     - ports, recovered by each PHY
     - lane input and the write side of the elastic buffer
   * - scan_clk
     - 10 ns
     - port
     - every scan flop in mode shift, through a clock mux at each root

Mode func holds scan_mode and scan_en at 0. Mode shift holds both at 1, and only scan_clk is defined. The setup uncertainty is 30 ps on core_clk, cfg_clk and scan_clk and 38 ps on the lane clocks. The hold uncertainty is 8 ps. Paths between cfg_clk and core_clk are timed. Lane data reaches core_clk only through the elastic buffers and their synchronizers.

Each domain has its own reset synchronizer with asynchronous assertion and synchronous release, and every other register uses its domain's reset synchronously, because the kit's scan flops have no asynchronous reset. rst_n resets everything. cfg_rst_n resets only the AXI4-Lite slave, because the operating settings are held in the core domain, where the partitions' copies also live, and a reset of the slave alone must not leave the two sides with different settings. A lane's buffer, pointers and deskew state are reset by rst_n, by the lane's soft-reset bit, or by the core-side clock monitor while the lane clock is stopped. The last two first drop the panel from the active mask and hold the core read side, and only then assert the lane reset, so no pointer jump is ever read. The lane's clock-presence toggle flop is reset by rst_n alone, so the monitor always sees a restart.

Partition gf_chan
-----------------

Data flows from the south edge to the north edge, and every stage boundary is registered.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - lane_rx (two)
     - 32-entry elastic buffer written from the pins on the lane clock; 6-bit Gray pointers synchronized by two flops each way; clock-presence toggle and monitor
   * - deskew
     - aligns the two lanes on equal slot headers for up to 8 lane words of skew, reports ready positions to the lockstep, and resynchronizes a restarted lane
   * - demap
     - counts symbol and subcarrier from the header and tags each position as DMRS or payload of an occasion
   * - corr_bank
     - one Gold generator and two complex accumulators per hypothesis; at the end of each occasion on a DMRS symbol sends the HYPOTHESES words and each one's running best energy to the top
   * - chan_est
     - the 16 occasion estimates returned by the top
   * - weight
     - two pipelined complex multipliers, payload times the conjugate estimate

The lane word reaches the correlator input within 24 core cycles at 8 lane words of skew. The budget is given with the lane receiver. The buffer holds 8 words of skew, about 7.4 words in flight over the lockstep loop and 11.3 words during the 16 cycles a stopped lane takes to be dropped, so 26.7 of its 32 entries. Each lane has two Gray buses (write pointer to core, read pointer to the lane), so 16 in the receiver. Each must reach its first synchronizer flop within 450 ps with a bit-to-bit spread of at most 100 ps, so the synchronizers are placed beside the pointer registers and no bus is retimed.

Top gf_rx
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - lockstep
     - pops all active partitions together; drops a stopped panel at once and rejoins it at a slot header
   * - correlation store
     - HYPOTHESES 256x64 macros; partition p writes hypothesis (p + j) mod HYPOTHESES at step j, so no macro takes two writes in a cycle at any count from 4 to 12
   * - admission
     - after each DMRS symbol, sums each hypothesis' running best energy over the panels, admits the leader above the threshold at once into a free region, replaces an unconfirmed device by a stronger leader, and returns the held devices' estimates to the partitions
   * - selection
     - after symbol 11, reads each new device's 16 words back and fixes the receive beam of each panel and the channel energy
   * - four-panel sum and accumulator
     - sums the weighted REs of the contributing panels and adds them to the device's words with 20-bit saturation; word w lies in macro w mod 6, even macros west and odd east, each side with its own read-modify-write engine
   * - output
     - a header beat and 192 data beats per device on dec_*, read in the cycles that the read-modify-write leaves free
   * - registers
     - AXI4-Lite slave on cfg_clk, operating registers in the core domain
   * - clocks
     - core and cfg clock muxes, clock divider, reset synchronizers

The admission decides on the running joint sum, which after symbol 11 equals the joint beam-pair selection. A device admitted on the energy of one beam could otherwise block the joint winner of its occasion for the whole slot, and a device whose energy is spread over the panels' own beams could never cross the threshold. A region is cleared when a device is admitted to it or replaced in it, so segments that passed before the admission read as zero. The estimate of each held device is read back from the correlation store and returned to its partitions after every DMRS symbol, because the partition's own correlator results are overwritten by the next occasion before the admission can answer.

Floorplan
---------

The first plan assumed 26,000 cells a partition at about 0.12 um2 a cell, a 52 x 104 um partition and a 380 x 190 um die. The first synthesis gave far more, and HYPOTHESES was set to 4, the count within 4 to 12 that comes nearest the planned sizes. The planned sizes are corrected to the synthesis at that count (run records of the first synthesis and the placement of the current RTL).

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - cell area
     - outline at the starting utilization
   * - gf_chan
     - 57,900 (lane receivers 13,500, correlator bank 22,000, weighting 17,900)
     - 7,790 um2
     - about 82 x 164 um at 58% (1:2)
   * - gf_rx, own logic
     - 36,600 (detect 16,800, combine 16,900)
     - about 5,500 um2
     - a 2:1 die of about 527 x 264 um, set by the partition row and the accumulator stacks
   * - all
     - about 268,000 (4 x 57,900 + 36,600), 10 macros
     -
     -

RTL freeze
~~~~~~~~~~

The RTL is frozen from the first full pass on. Its last change before the freeze made the partition's reset entry register assert with rst_n, after the first gate simulation of the top started it in a random state. At the freeze, HYPOTHESES = 4, and synthesis gives 57,893 cells a partition (8,217 flops) and 36,596 at the top (6,429 flops), 268,168 in all, with ten macros. At 58% starting utilization the partition is 83.73 x 165.46 um (core 81.70 x 163.35 um); at 52% the top's die is 527.26 x 263.79 um (core 525.10 x 261.63 um). A later RTL change needs a reason from a report, a review or a failing test, and its run record names that reason. From 81f41ac the flow fixes these outlines on the placement grid instead of deriving them from the utilization, which followed every later change of the netlist: the partition's die is 83.700 x 165.510 um (1,550 sites by 613 rows, 13,853 um2) with its core at 1.026 to 82.674 um and 1.080 to 164.430 um, and the top's die is 527.256 x 263.790 um (139,085 um2).

The weighting's eight 16 x 16 multipliers and the synthesis without ABC, which keeps the adders fast at the slow corner, account for most of the difference. With four hypotheses the top holds ten macros: four 256x64 correlation macros (16.72 x 42 um) and the six 256x128 accumulator macros (16.72 x 84 um). The partition row is about 4 x 82 + 3 x 12 = 364 um wide, and each side region beside it holds an accumulator stack.

- The four partitions stand along the south edge, centered, in R0, with 12 um channels between them (244 um in all). Lane pins enter from the south edge straight below each partition's lane pins.
- Every macro pin lies on the macro's west edge on M4, so the macros stand (R0, or MY with the pins east) and never lie. The accumulator macros stand three a side in the regions beside the partition row, the even ones beside u_chan0 and the odd ones beside u_chan3, with pins toward the partitions and an 8 um pin channel each (3 x 24.7 = 74.2 um), wide enough to hold one pair of the 5.4 um M5 supply straps between the macro halos. The die width is the larger of what 52% gives and the partition row plus both stacks with 2 um margins.
- The correlation macros stand in one row along the north edge above the middle of the partition row, in back-to-back pairs whose pins face shared logic channels.
- The strip of the north band below that row holds the lockstep, admission, selection and the four-panel sum above the middle of the partition row, where the four 64-bit payload buses converge. Summed words go west or east to their engine.
- The output stage and the dec_* pins sit at the north edge. The AXI4-Lite ports, core_clk, cfg_clk_o, the resets and the scan ports stand on the west edge. The registers and the reset synchronizers sit in the north-west corner beside the west pins.
- The top's clock muxes (u_clocks/u_core_clock_mux and u_clocks/u_cfg_clock_mux) and the clock divider stand beside the trunk middle (x = 263.6 um), where their clock budgets hold, and the floorplan check must hold them there.
- Macros have halos for the hold buffers that their pins need.

The partitions route M1 to M6 with power pins on M6 straps. The top routes signals up to M7, with a third of the M7 tracks left free for the chip's fronthaul routes, and builds its grid from M7 to M9, fed at a bump pattern on M9.

Power
-----

The static IR drop limit of 3% per rail is shared as 0.5% inside the partition and 2.5% at the top, because the drops add. The macros alone put about 4 W/mm2 on the correlation row (4 mW on 702 um2 for each 256x64 macro) and 3 W/mm2 on the accumulator stacks (6 mW on 1,404 um2 for each 256x128 macro). With 50 um between a rail's bumps that gives about 3.3% and 2.6% at the top, so each rail's bumps stand at most 40 um apart over the macros.

Clock trees
-----------

core_clk enters at the west edge and feeds the four partitions' core_clk pins, at the middle of each partition's north edge, and the top's register tree behind its clock mux (u_clocks/u_core_clock_mux). The top's tree also clocks the divider, the engine and detector clock gates and the SRAM clock pins. The partition holds no SRAM. Its tree starts at its own clock mux (u_clock_mux), and its correlator bank is gated in two levels: u_bank_gate, and behind it the low, high and shadow gates and the best-energy ring gate. The weighting gate and the 16 channel estimate entry gates are one level deep. Every clock gate is the kit's integrated clock gate, with its test enable on scan_en. The targets below are held flat over both levels at the slow corner, on the routed layout with extracted parasitics and 5% derates.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion
     - skew
     - sinks
   * - core_clk
     - 595 ps
     - 100 ps
     - every register and SRAM clock pin of both levels, except the divider register
   * - cfg_clk
     - 714 ps
     - 100 ps
     - the registers behind u_clocks/u_cfg_clock_mux
   * - lane0_rclk to lane7_rclk
     - 350 ps
     - 80 ps
     - the registers of one lane receiver

Insertion is the latest late arrival at a sink, counted from the core_clk port edge (for cfg_clk through the divider), so it carries the 5% late derate. Skew is counted as setup and hold see it, the late arrival at the launching register against the early arrival at the capturing register. The derates cancel only ahead of the point where the two clock paths part. Sign-off also holds every register clock pin to 60 ps of slew at the typical corner, every pin to Liberty's 320 ps at the slow corner, and the registers on port paths to within 45.2 ps (5% of the period) of their mean arrival.

The trees are built and checked at SS, where a leaf net within Liberty's limit can still miss the limits at TT. The builder therefore gets leaf slew limits at SS that are the TT limits (60 ps at register clock pins, 40 ps at SRAM clock pins) multiplied by the kit's ratio between SS and TT output slew for its clock buffers. The flow reports the TT slew of every clock pin after clock tree synthesis.

The second pass missed by far (run records of the first and second full passes). The partition balanced every branch to the best-energy ring behind its two gates, with a chain of nine delay buffers (224 ps) on the ungated root and another on the entry gates' root. The top reached its partition pins over a long wire from the west port and took its own register tree off the end of a partition branch. The builder then balanced the top's registers to the partitions' internal registers and went past them. The structure that meets the targets is the following.

- core_clk and scan_clk stand side by side on the west edge level with the partitions' north edge (about 176 um). The trunk runs straight east on M6, with vertical runs on M7 within the two thirds of its tracks that the top uses, at double spacing. The kit's width table has no double width (it allows 0.024 um, then 0.12 um and up on M4 and M5, and 0.032 um, then 0.16 um and up on M6 and M7): at 0.048 and 0.064 um a trial's route kept 'Rect Only' violations on the trunk, and at 0.12 and 0.16 um global route overflowed (run record ECO route wires and the trunk's width). It is repeated every 66 um (BUFx12f) to the middle of the partition row (x = 263.6 um).
- From the middle the trunk splits in two levels of equal length to the four core_clk pins (143.6 um each), with no further branch on it.
- The top's clock mux stands at the middle of the trunk and takes its clock there. Its register tree starts with one delay chain shared by all branches, of at most about 80 ps, and each branch then gets the balance delay that sets its leaves to the partitions' leaves.
- In the partition, the first-level gate and every second-level gate stand beside u_clock_mux at the clock entry, each second-level gate directly on the gated net of u_bank_gate. The gated trees fan out from there. The two gate levels take 100 ps, so the ungated root needs about 100 ps of delay to match them and each one-level root about 50 ps. At 24.9 ps a delay buffer (second pass), the builder places at most four delay buffers on the ungated root and at most two on each one-level root.
- The engine gates (u_combine/u_even/u_gate and u_odd/u_gate) stand beside their accumulator stacks and take their clock from a branch of the top's tree, repeated every 60 um on M6. Their port registers, like every top sink, stay within 15 ps of the partition leaves' mean. A gate whose registers stretch over more than 50 um gets a clone for each 50 um, so that no gated net needs a tree deeper than the register tree's: u_combine/u_even's 854 registers stretched over 114 um of the band above the partition row, its gated tree took five levels, and the builder delayed the register tree and the other gates' feeds by five delay buffers to its depth (run record Clock gate clones).
- Each SRAM clock pin gets a leaf buffer of its own within 10 um of the pin, driven from the level above the register leaves, instead of joining a register's leaf net. In the second pass a register on such a net (u_detect/u_corr_store/data_q[66]) saw 110.6 ps of slew at the typical corner.
- The divider stands beside the top's clock mux at the trunk middle and takes its clock from the mux output. The cfg mux and its shift balance cells stand there too. The cfg tree runs from the cfg mux to the AXI4-Lite slave in the north-west corner and is balanced to the core leaves.

.. list-table:: core_clk budget at SS with 5% late derate
   :header-rows: 1

   * - stage
     - second pass
     - budget
   * - port to trunk middle
     - 190 ps (473 um of M4 and M5 wire from the port at y = 88.5 um, three repeaters)
     - 126 ps
   * - trunk middle to partition pins
     - 170 to 202 ps (pins at 360 to 392 ps)
     - 100 ps, 10 ps between pins
   * - partition pin to clock root
     - 59 ps
     - 58 ps
   * - root to the second-level gated clock
     - 244 ps (gates 68 to 122 um from the entry)
     - 100 ps
   * - gated clock to leaves
     - 139 ps behind the ring gate, up to 236 ps behind u_bank_gate
     - 173 ps
   * - deepest partition leaf
     - about 870 ps (476.7 ps in the partition alone)
     - 557 ps
   * - trunk middle to the top's clock mux output
     - 259 ps
     - 40 ps
   * - top clock mux to its leaves, shared chain and branch delay included
     - up to 564 ps (latest leaf 1,013.7 ps, in u_combine/u_even)
     - 391 ps
   * - engine gate clock input
     - 756 ps, 528 ps slew (254 um of wire from the tree's middle, 107 um of it on M2)
     - 340 ps, at most 60 ps slew
   * - correlation SRAM clock pins
     - 918 to 988 ps, 103 to 291 ps slew (up to 134 um of leaf wire, mostly M2 and M3)
     - leaf mean within 15 ps of the partition leaves' mean, at most 40 ps slew at TT

Without the derate the stages sum to 530 ps, and the derate adds 27 ps. The 38 ps left below 595 ps is the margin for routing detours.

A top register and a partition register share their clock only up to the trunk middle, and about 410 ps of tree follow that point. Late launch against early capture therefore adds 10% of it, about 41 ps, to the spread of their mean arrivals, which leaves 59 ps of mean spread between top and partition sinks. The budget gives 30 ps inside a partition (55 ps in the second pass) and 10 ps between partition pins (30 ps), and every top sink lies within 15 ps of the mean of the partition leaves. The worst spread of mean arrivals is then 55 ps, and 96 ps as setup and hold see it, against 100 ps.

The engine gate budget of 340 ps leaves 174 ps after the top's clock mux, and the repeated wire of about 190 um to a stack takes about 90 ps of it, so the shared chain is at most about 80 ps. A branch just above the trunk middle (four-panel sum, selection) then reaches its leaves up to about 140 ps before the partition leaves. The builder may insert up to about 140 ps of balance delay on each such branch, and the top budget gives the delay branch by branch.

The SRAMs have only a typical view, and its error lies in the macros' access and setup times on data paths, which no insertion margin reaches. The macro arcs are therefore derated at SS by the kit's ratio between TT and SS delay for standard cells, in place of the 10% that the constraints give them now. The results of the macro paths are estimates.

The partition's timing view, written from the routed partition with its parasitics, carries its tree as min_clock_tree_path and max_clock_tree_path arcs on each clock pin (second pass, slow view, core_clk 364.6 to 435.5 ps rising, lane pins 116.9 to 135.9 ps). The top's tree builder adds these arcs to each pin's arrival and balances the top's own leaves to the sum. The top therefore feeds each partition pin earlier than its own registers by the measured latency, 331 ps at the budget. A path from a top register to a partition register then sees only the skew budget, and the port budgets of both levels count from the mean arrival. In the second pass the view was written without input drivers and read 41.2 ps below the flat latency (435.5 against 476.7 ps), which sets the top's sinks about 41 ps early and takes as much from hold on the paths into the partition. The view is therefore written with the driver and input slew of the trunk's last stage on each clock pin, and the top uses it only when its arcs match the flat latency within 5 ps. Otherwise the top's tree is balanced and its hold repaired on the flat netlist. When the partition is rebuilt, the view and then the top's tree are built again.

cfg_clk is the divider register's output through the cfg mux. Its leaves must rise with every second rising edge of core_clk at the core leaves (the core cycle that cfg_phase marks), because the paths between the two clocks are timed. The divider's clock arrives 30 ps after the mux output (97 ps in the second pass, 104 um away), its output and the cfg mux take 90 ps, and the cfg tree with its run to the north-west corner takes 200 ps. The tree is delayed to the core leaves, so the cfg leaves' mean lies within 25 ps of the core leaves' mean and insertion is 557 ps against 714 ps (937.4 ps in the second pass).

Each lane clock enters at the south edge straight below its partition pin, passes its lane's clock mux (u_lanes/u_lane0/u_clock_mux or u_lanes/u_lane1/u_clock_mux) and feeds only the lane's 1,087 registers. Lane trees are never balanced to core_clk. The second pass gives 155.4 to 158.0 ps of insertion and at most 7.9 ps of skew, and the budget is 200 ps and 30 ps.

In mode shift every clock mux selects scan_clk: the top's core and cfg muxes, each partition's u_clock_mux and its two lane muxes. scan_clk runs beside the core_clk trunk along the same path to each partition's scan_clk pin and to the top's mux, and it is matched to core_clk within 5 ps at every mux. The trees behind the muxes are the ones built for mode func. The cfg mux's scan input keeps the shift balance delay cells, which stand in for the divider. In the second pass scan_clk reached u_chan0's deskew registers at 639 ps and the top's u_registers at 1,033 ps, and flat hold in this mode missed by 252.2 ps on 524 endpoints. The budget keeps every core and cfg tree within 50 ps of the top's core tree in mode shift. In mode func a partition's tree lies at most about 23 ps from the top's core tree (every top sink within 15 ps of the partition leaves' mean, and one pin up to 7.5 ps from the mean of the four at 10 ps of spread). With 5 ps at each of two muxes, two trees are then at most about 33 ps apart in mode shift. The lane trees are shallower and lead the core trees in this mode. The shift paths from a lane tree end at the synchronizers' first stages and the deskew registers, whose functional inputs the partition's shift constraints take out of hold, and every other path between trees is repaired for hold.

Every chain stays on one tree (partition chains 0 and 1 on core_clk, 2 and 3 on the lane clocks, top chains 16 and 17 on core_clk and 18 on cfg_clk). Scan insertion replaces every flop by a scan flop except the reset synchronizers' stages and the divider register (u_clocks/divide_q), which stays off the chains (design review R24). Its clock arrives at about 196 ps, 361 ps ahead of the core leaves, so inside a chain the path from it to the following flop fails hold in mode shift by about 300 ps, on the output net that also feeds the cfg clock mux (in a trial with the divider inside a chain, the flow's hold repair stopped early with that path as its worst). At the end of chain 16 it would be a port register (scan_out[16] is timed in mode func) about 300 ps from the port registers' mean, against the 45.2 ps of port skew. The divider's phase copy (phase_q) stays a scan flop. The top's core_clk chains 16 and 17 begin and end at decoder output registers (u_combine/u_output), the nearest to each chain's scan ports, since the decoder registers make 131 of the 143 port registers and so set the mean against which port skew is counted; an end elsewhere (the gated branches of u_combine/u_even and u_combine/u_odd, or u_combine/u_sum) missed port skew after routing in the earlier runs. With the divider off the chains, no top chain needs a lockup latch.

The top's scan ports stand on the west edge with scan_clk, scan_en and scan_mode. The tester's timing counts from scan_clk's mean arrival at the 10 ns period. Every input, scan_in included, changes 1,000 to 4,000 ps after that edge, and every output, scan_out included, is strobed 6,000 to 8,000 ps after it, so 40% of the period lies outside the block either way. The shift constraints carry this timing as input delays of -min 1,000 and -max 4,000 ps and output delays of -min 2,000 and -max 4,000 ps.

Units
-----

.. toctree::
   :glob:

   units/*
