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
     - AXI4-Lite slave on cfg_clk, operating registers in the core domain, clock divider, reset synchronizers, scan clock muxes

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

The RTL is frozen from the first full pass on. Its last change before the freeze made the partition's reset entry register assert with rst_n, after the first gate simulation of the top started it in a random state. At the freeze, HYPOTHESES = 4, and synthesis gives 57,893 cells a partition (8,217 flops) and 36,596 at the top (6,429 flops), 268,168 in all, with ten macros. At 58% starting utilization the partition is 83.73 x 165.46 um (core 81.70 x 163.35 um); at 52% the top's die is 527.26 x 263.79 um (core 525.10 x 261.63 um). A later RTL change needs a reason from a report, a review or a failing test, and its run record names that reason.

The weighting's eight 16 x 16 multipliers and the synthesis without ABC, which keeps the adders fast at the slow corner, account for most of the difference. With four hypotheses the top holds ten macros: four 256x64 correlation macros (16.72 x 42 um) and the six 256x128 accumulator macros (16.72 x 84 um). The partition row is about 4 x 82 + 3 x 12 = 364 um wide, and each side region beside it holds an accumulator stack.

- The four partitions stand along the south edge, centered, in R0, with 12 um channels between them (244 um in all). Lane pins enter from the south edge straight below each partition's lane pins.
- Every macro pin lies on the macro's west edge on M4, so the macros stand (R0, or MY with the pins east) and never lie. The accumulator macros stand three a side in the regions beside the partition row, the even ones beside u_chan0 and the odd ones beside u_chan3, with pins toward the partitions and an 8 um pin channel each (3 x 24.7 = 74.2 um), wide enough to hold one pair of the 5.4 um M5 supply straps between the macro halos. The die width is the larger of what 52% gives and the partition row plus both stacks with 2 um margins.
- The correlation macros stand in one row along the north edge above the middle of the partition row, in back-to-back pairs whose pins face shared logic channels.
- The strip of the north band below that row holds the lockstep, admission, selection and the four-panel sum above the middle of the partition row, where the four 64-bit payload buses converge. Summed words go west or east to their engine.
- The output stage and the dec_* pins sit at the north edge. The registers, clock divider and reset synchronizers sit in the north-west corner beside the west pins.
- Macros have halos for the hold buffers that their pins need.

The partitions route M1 to M6 with power pins on M6 straps. The top routes signals up to M7, with a third of the M7 tracks left free for the chip's fronthaul routes, and builds its grid from M7 to M9, fed at a bump pattern on M9.

Power
-----

The static IR drop limit of 3% per rail is shared as 0.5% inside the partition and 2.5% at the top, because the drops add. The macros alone put about 4 W/mm2 on the correlation row (4 mW on 702 um2 for each 256x64 macro) and 3 W/mm2 on the accumulator stacks (6 mW on 1,404 um2 for each 256x128 macro). With 50 um between a rail's bumps that gives about 3.3% and 2.6% at the top, so each rail's bumps stand at most 40 um apart over the macros.

Clock trees
-----------

core_clk enters west and runs as a trunk along the north band to the top's registers, the macros and each partition's core_clk pin at the center of its north edge. A partition's own tree is about 260 ps, so the top delivers to partition pins that much earlier than to its own registers, for at most 595 ps of insertion and 100 ps of skew through the hierarchy. The divider and the cfg_clk tree stay in the north-west corner and are balanced to core_clk, with at most 714 ps of insertion. Each lane clock feeds only its lane receiver, in a tree of at most 350 ps with 80 ps of skew. The SRAM clock pins join the register tree after clock tree synthesis. Clock gates (the kit's integrated clock gate, with its test enable on scan_en) gate the correlator bank, the weighting and the accumulator engines while they are idle.

Units
-----

.. toctree::
   :glob:

   units/*
