Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again after its first revision. The clock section was later reviewed the same way, with only the requirements and the plan. Each finding is a case that fails on the plan as it then stood. The plan and the interface document carry every fix of R1 to R15. The plan carries every fix of R16 to R25. The last column names the test or run that covers the finding, and its state is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - A device admitted only after symbol 11 loses its whole first slot, because every payload symbol of that slot has passed by then. A device that sends one slot is never decoded.
     - Admission per occasion after each DMRS symbol, at once, in the symbol before the occasion's next payload. Segments before the admission read as zero. Repetitions count the admission slot.
     - bench runs repetitions (1 and 8, admission at beam 2), review and workload
   * - R2
     - high
     - The Gold generators need the slot number in the frame, which no port gave, so 79 of 80 slots correlate against the wrong sequence. One scrambling ID for all hypotheses gives at most two sequences.
     - Each slot opens with a header word carrying the slot number. Each hypothesis has its own ID and SCID register.
     - bench run repetitions (slots 74 to 3), against the model
   * - R3
     - high
     - The clock-presence toggle flop was reset by the monitor's own lane reset, so after a stop, or with a lane clock that starts after rst_n, the monitor never sees the restart and the lane stays out until rst_n.
     - The toggle flop is reset by rst_n alone through its own synchronizer.
     - bench run clock_stop; lane unit bench; lane protocol model
   * - R4
     - high
     - A lane soft reset in mid-traffic zeroed the write pointer while the panel stayed active, so stale words were popped beside live words of the other polarization.
     - A soft reset or a stopped clock first drops the panel and holds the read side, and only then resets the lane, which rejoins from a common baseline at a slot header.
     - bench run lane_reset; lane unit bench; lane protocol model
   * - R5
     - medium
     - Lanes at different ppm offsets, each sending a word every lane cycle, drift apart and overrun the buffers within the first slot.
     - Every lane carries the same words a slot at no more than a -200 ppm lane's rate. The buffers absorb phase and skew only.
     - bench run workload (-200 to +200 ppm, high-water marks held to 27 of 32 and to the lanes' skews)
   * - R6
     - medium
     - Rotated correlation writes starting at hypothesis 2p collide on one macro at 4 and 6 hypotheses.
     - Partition p starts at hypothesis p, distinct for every count from 4 to 12.
     - RTL assertions in corr_bank and corr_store; partition write-order and detect unit simulations at 4, 6, 8 and 12 hypotheses
   * - R7
     - high
     - The accumulator macros, whose pins all lie on one edge, were to lie in two rows in an 86 um band. They cannot lie, and standing they leave no room for the logic.
     - Macros stand. The accumulator goes three a side beside the outer partitions, and the correlation macros in one row along the north edge.
     - trial floorplan and placement of gf_rx, held by the floorplan check
   * - R8
     - high
     - A panel dropped by a stopped lane got no pops, so both its buffers filled and it never reached the next header.
     - A dropped panel's read side discards both lanes on its own until each lane's next header.
     - bench run rejoin; lane unit bench; lane protocol model
   * - R9
     - medium
     - Three stacked accumulator macros with 6 um pin channels need 68.2 um, which the side region may not give.
     - The die width is the larger of what 52% gives and the partition row plus both stacks.
     - trial floorplan of gf_rx
   * - R10
     - medium
     - The macros alone give about 3.3% and 2.6% of drop at the top with bumps 50 um apart, over a 2.0% share.
     - The 3% is shared as 0.5% in the partition and 2.5% at the top, with bumps at most 40 um apart over the macros.
     - static IR drop of the first floorplan, then at sign-off
   * - R11
     - high
     - Admission on one beam's energy misses a device whose energy lies on each panel's own beam (40 on its beam, 5 elsewhere, threshold 100: every beam sums 55, the joint sum is 160). In one occasion, hypothesis A at 110 on beam 0 blocks B at 200 on beam 2, and the selection then releases A, so neither is sent.
     - Admission on the running joint sum (each panel's best beam so far). A stronger leader replaces a device admitted in the same slot, and its region is cleared. After symbol 11 this equals the joint selection.
     - bench run review; detect unit simulation
   * - R12
     - high
     - A panel that arrives up to 8 words after the others restarts. The active panels pop each header as soon as they reach it, before the late panel's equal header is ready, so it never rejoins.
     - While a panel is restarting, the active panels wait at each slot header for up to the skew allowance.
     - bench run rejoin (lane 6 of the late panel 3); lane unit bench; lane protocol model
   * - R13
     - high
     - A lane waits at a header for its partner, whose next header is a slot later, and its buffer overflows within about 45 cycles.
     - A lane waits at a header only for the skew allowance, then discards on to its next header.
     - bench run rejoin (lane 3 waits alone at a header); lane unit bench; lane protocol model
   * - R14
     - high
     - The partition learns which hypothesis to weight only when the admission answers, by which time the next occasion has replaced its correlator results, so the payload is weighted by another channel.
     - The top reads the held hypothesis' word of each panel from the correlation store and returns it to the partition as its estimate before the payload symbol.
     - bench run review (1-PRB occasions at the top of the carrier, admissions at beams 1 and 3)
   * - R15
     - medium
     - cfg_rst_n alone returned the registers to their reset values while the partitions kept their copies, so readback and operation differed.
     - Operating settings are core-domain registers reset by rst_n alone and read back from there. cfg_rst_n resets only the AXI4-Lite slave.
     - bench run core_reset; top unit bench
   * - R16
     - high
     - Skew is counted on mean arrivals, where the 5% derates cancel, but a path from a top register to a partition register shares its clock only up to the trunk middle. Late launch and early capture differ by 10% of the 410 ps after that point, about 41 ps, so the budgeted 75 ps of spread (80 ps with the engine port registers at 30 ps) reads up to 116 ps against 100 ps.
     - Budget skew as setup and hold see it, late launch against early capture after the common point. That leaves about 59 ps of mean spread between top and partition sinks, for example 10 ps between pins, 30 ps inside a partition and every top sink within 15 ps of the partition leaves' mean.
     - flat skew and timing report at SS with 5% derates, top to partition pairs included
   * - R17
     - high
     - The partition view, written without input drivers, reads 41.2 ps below the flat latency (435.5 against 476.7 ps), yet the top balances its leaves to the view and repairs hold on it. Top sinks then land about 41 ps early, the plan's own worst spread grows from 75 to 116 ps, and hold on paths into the partition falls short by up to that amount in the flat check.
     - Write the view with the driver and input slew of the last H-tree stage on each clock pin, and use it only when its arcs match the flat latency within 5 ps. Otherwise the top is balanced and repaired on the flat netlist.
     - view against flat latency after each partition build, flat skew and hold at SS and FF
   * - R18
     - medium
     - The engine gate budget of 340 ps leaves 174 ps after the top's mux for the shared chain and about 190 um of repeated wire to a stack (about 90 ps at the trunk's 126 ps for 263.6 um), so the chain is at most about 83 ps. A branch just above the trunk middle (four-panel sum, selection) then reaches its leaves at about 249 + 173 = 422 ps, 85 to 135 ps before the partition leaves, and needs that much delay of its own, which the plan rules out.
     - The top budget gives the delay per branch, a shared chain of at most about 80 ps and up to about 140 ps of balance delay on the branches near the trunk middle, which the builder is allowed to insert.
     - latency report of each top branch after clock tree synthesis, against the partition leaves' mean
   * - R19
     - medium
     - The two gate levels at the partition's clock entry take 100 ps, so the ungated root needs about 100 ps of delay to match and the one-level roots about 50 ps. Three delay buffers give about 75 ps at the 24.9 ps a buffer of the second pass (nine for 224 ps), so ungated leaves land about 25 ps early and leave 10 ps of the 35 ps partition budget for the rest of the tree.
     - The cap follows from the gate delay, four delay buffers on the ungated root and two on each one-level root.
     - skew report of gf_chan by branch at SS after clock tree synthesis
   * - R20
     - medium
     - The Floorplan section places the clock divider in the north-west corner, and the Top gf_rx section puts the divider and the scan clock muxes in the registers unit there. The Clock trees section puts the divider and the top's clock mux at the trunk middle (x = 263.6 um), about 270 um away, and its cfg budget (30 ps to the divider's clock) and the shift balance cells hold only there.
     - The Floorplan section places the top's clock muxes and the divider beside the trunk middle and only the registers and reset synchronizers in the north-west corner, and the floorplan check holds them there.
     - floorplan check of gf_rx, latency report of the divider's clock pin
   * - R21
     - medium
     - In mode func a partition's tree may sit about 36 ps from the top's core tree (top sinks within 25 ps of the partition leaves' mean, and one pin up to 11 ps from the mean of the four at 15 ps of spread). Each mux may also see scan_clk 20 ps off core_clk, so in mode shift two trees can be 76 ps apart against the 50 ps budget.
     - scan_clk is matched to core_clk within 5 ps at every mux, which keeps the trees within 46 ps in mode shift.
     - latency of each tree in mode shift at SS, flat hold in mode shift at FF
   * - R22
     - medium
     - The plan gives neither the timing nor the side of the scan ports. A tester that changes scan inputs at the scan_clk edge meets a first chain flop whose clock arrives about 500 ps after that edge, so every scan input path fails hold by several hundred ps, and the shift constraints cannot be written from the plan.
     - The plan states the tester timing, scan inputs changing at mid-period (5 ns) and outputs strobed late in the period, and the edge that holds the scan ports. The shift constraints carry those delays.
     - timing of the scan ports in mode shift at SS and FF, scan shift simulation with the tester waveform
   * - R23
     - medium
     - The trees are built and checked at SS, where the plan sets no slew limit on leaf nets beyond Liberty's 320 ps. A leaf net at 100 ps at SS is still about 70 ps at TT, because the slow corner is about 1.3 to 1.5 times slower, which is over the 60 ps register limit. The second pass had 110.6 ps at TT.
     - The builder gets leaf slew limits at SS derived from the 60 ps and 40 ps limits at TT with the kit's ratio between the two corners for its clock buffers, and the flow reports TT slew after clock tree synthesis.
     - TT slew report of every clock pin after clock tree synthesis and at sign-off
   * - R24
     - low
     - The divider register's clock arrives at about 196 ps, 361 ps ahead of the core leaves, and the plan does not say whether the register is on a chain. In the middle of chain 16 or 17 the path from it to the next flop fails hold in mode shift by about 300 ps, although the plan says that no chain needs a lockup latch.
     - The divider is the last flop of chain 16, where the path into it meets hold and it drives only the scan output, or it stays off the chains. The plan takes the second: at the end of chain 16 the divider is a port register about 300 ps from the port registers' mean arrival, against 45.2 ps of port skew.
     - scan shift simulation through chain 16, hold in mode shift at FF
   * - R25
     - low
     - The plan counts the 38 ps below 595 ps as margin for the SRAMs' typical-only view, but that view's error lies in the macros' access and setup times on data paths, which an insertion margin does not reach. The macro paths at SS are timed on typical arcs.
     - The macro arcs are derated at SS by the kit's ratio between TT and SS for standard cells, and the macro path results are marked as estimates.
     - SS timing of the macro paths with that derate, marked as estimates in the README
