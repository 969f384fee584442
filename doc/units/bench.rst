Testbench and reference model
=============================

The top-level testbench gf_rx_tb drives gf_rx through its ports alone and checks every decoder beat, the register readback and the status registers against a bit-level Python model of the receiver. The model also writes the stimulus, so the testbench holds no arithmetic of the receiver. Each run is one entry of the bench's plusargs (``+test=NAME``) and reads three generated files from tests/cases. The same bench tests each partition where it stands, as ``dut.u_chan0`` to ``dut.u_chan3``.

Reference model
---------------

model/gf_rx_model.py follows the interface specification step by step and keeps every intermediate value as an integer of the stated width. It reads HYPOTHESES from gf_pkg (the line ``localparam int HYPOTHESES = N;``) and stops with an error if that line is missing or N lies outside 4 to 12. Registers SCRAMBLE_h exist for h below HYPOTHESES only. A write to a higher one is ignored and a read returns 0, as for any unmapped address.

.. list-table::
   :header-rows: 1

   * - step
     - model
   * - Gold sequence
     - two 31-bit m-sequences stepped 28 bits at a time, checked against the plain recurrences with the 1600-step warm-up
   * - DMRS reference
     - ``r(m) = (1 - 2c(2m), 1 - 2c(2m+1))`` over the whole carrier, one sequence per hypothesis, slot and DMRS symbol
   * - correlation and energy
     - the 24-bit accumulator over the occasion's subcarriers, ``sat(A >>> 6, 16)``, and the energy capped at ``2^24 - 1``
   * - admission
     - occasions in ascending order after each DMRS symbol, the running sum over the active panels, the leader with the lowest number on a tie, admission to the lowest free region, replacement by a stronger leader in the admission slot, the dropped count, and the release without output of a device that no panel confirmed at symbol 11
   * - estimate and weighting
     - each held device's word of the current beam from each active panel, applied to symbols 3k+3 and 3k+4 with the stated rounding
   * - combining and accumulation
     - the sum over contributing panels and both polarizations, ``sat(old + sum, 20)`` once a slot for each RE
   * - selection and output
     - the receive beam of each panel, the channel energy over the panels active at symbol 11, the header beat and 192 data beats, devices in the order in which their last slot ends and the lower region first

The model counts a slot at the header that ends it and frees a region at that header. A drop of a panel inside a slot is given as a window of RE positions. Outside the window the panel's contribution is known. Inside it, the model computes each RE twice, with and without the panel, and both values are written out. Several panels that leave together, as on a soft reset of every lane, form one drop with one window.

The unit tests (``python3 -m unittest discover model``) hold the Gold generator to the recurrences and to 64 known bits for c_init = 1, and check c_init, the matched correlation, its saturation, the energy cap, the rounding of the weighting, the register strobes, the last SCRAMBLE register and the unmapped one above it, the model's sizes against gf_pkg, one admission with its header fields, the release of a device when every panel leaves, a drop of all four panels in a device's second slot, and the stimulus checksum.

Stimulus and files
------------------

model/gen_cases.py builds every run from a list of slots and a program, runs the model over the slots, and writes three files for each run. All are hexadecimal for $readmemh.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - NAME.stim
     - run settings (carrier, lane skew and ppm, clock mask at reset, watchdog, beat count, HYPOTHESES), the program, and one record a slot: slot number, noise seed and shift and word checksum of each lane, and each transmitting device
   * - NAME.beats
     - the expected decoder beats, ``{dec_first, dec_last, dec_data}``
   * - NAME.alts
     - for each RE inside a drop window, its beat, position in the slot, drop event and the value without the dropped panel

A device record carries its subcarriers, a complex gain for each lane and beam, and its QPSK bits for the four DMRS symbols (the Gold bits of its hypothesis) and the eight payload symbols. The testbench builds each lane word as xorshift noise plus the sum of the devices' gain times symbol, saturated to 16 bits, exactly as the model does. It compares a checksum of each lane's words with the model's at the end of every slot, so the two cannot drift apart unseen.

Every device sends one of hypotheses 0 to 3, which exist at every count from 4 to 12, so each run keeps its meaning whatever HYPOTHESES is. Each run writes SCRAMBLE_h for every h below HYPOTHESES, and the hypotheses above 3 are candidates that no device sends. The stimulus still depends on HYPOTHESES, so the cases must be generated again whenever gf_pkg changes it.

Every run uses a 32-PRB carrier (5,377 words a slot) and a warm-up slot without devices, so the check does not depend on how the panels join at the first header after reset. The runs end with a header and two symbols, so the last slot ends and its devices are read out.

Lanes, clocks and timing
------------------------

core_clk runs at the period given by ``+period_ns``. Each lane clock runs at 1,280 ps scaled by its ppm offset and keeps its edge times exact to 1 ps over the run. Word n of lane k is due at ``t0 + n x 1,280.3 ps + skew(k)``, and it is sent at the first lane clock edge at or after that time, so every lane sends the same words at 0.706 words a core cycle whatever its ppm.

.. list-table::
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ppm
     - -200
     - +200
     - -100
     - +150
     - 0
     - -50
     - +100
     - -150
   * - skew (words)
     - 0
     - 2
     - 4
     - 1
     - 3
     - 5
     - 7
     - 7

With one lane cycle of phase on top, the skew between lanes reaches 8 words, and panel 3 is the late panel. A stopped lane clock stays low. Its words keep falling due while it is stopped and are lost, as they would be at a PHY. Outside the stream the program can also halt a lane clock after an even or an odd number of edges since time 0, or leave out a few edges. A word that falls due while edges are left out fails the run.

The testbench acts 100 ps after each core_clk edge. It reads the outputs there, which then hold until the next edge, and sets its inputs there, which the design takes at the next edge. cfg_clk_o rises on core_clk edges, so AXI4-Lite transfers follow the same rule. Lane inputs change 50 ps after their own clock edge.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - decoder beat
     - equal to the model's beat, first and last flags included. In a header the receive beam of a panel outside the panel mask is not compared, because the store holds an older slot's words for it. Bits 127:120 of a data beat are 0, and no RE is unknown.
   * - beat inside a drop window
     - each RE equals either the model's value with the dropped panel or the one without it, and every position summed with the panel comes before every position summed without it
   * - decoder handshake
     - dec_valid, dec_first, dec_last and dec_data hold while dec_ready is 0, dec_valid is never unknown, and no beat arrives beyond the expected ones
   * - AXI4-Lite
     - every response is OKAY, no response comes before its request is taken, and a transfer completes within 200 cfg_clk cycles
   * - AXI4-Lite handshake
     - Sampled 50 ps after every cfg_clk edge, each of axi_awready, axi_wready and axi_arready is 0 for the first two edges after a reset and 1 from the third (after rst_n, which stops cfg_clk, counted from its first edge), except from its own handshake until the response of that transfer is taken. axi_bvalid is 1 from one edge after the later of the AW and W handshakes until the B handshake, and axi_rvalid from one edge after the AR handshake until the R handshake, 0 otherwise.
   * - read and write at one edge
     - a read issued at the edge of a write to the same register returns the old value, and one issued an edge later the new value
   * - resets
     - dec_valid, axi_awready, axi_wready, axi_arready and cfg_clk_o are 0 from the third cycle of rst_n, and the three readies are 0 from the third cfg_clk cycle of cfg_rst_n. A lane whose clock is stopped through rst_n reads as stopped in the first read after it.
   * - high-water marks
     - Each at most the case's limit (27 of 32). All lanes are popped in the same cycle, so a lane whose stream starts s words after the first lane's holds s words fewer: each lane's mark plus its skew in words (0, 2, 4, 1, 3, 5, 7, 7 for lanes 0 to 7) must lie within the case's spread of 2 words over the eight lanes, one word for the lane-clock edge at which a word that falls due is sent and one for the core cycle of the synchronized write pointer. A mark read from another lane's field, or one that never rises, leaves that spread; workload reads 18 for lanes 0 to 6 and 19 for lane 7. Lanes 6 and 7 share a skew of 7 words, so an exchange of their two fields does not show here; the top's unit bench, which gives every lane's field its own value, shows it.
   * - register reads
     - equal to the value written, the reset value or the model's counters, under the mask that the program gives
   * - stimulus
     - the files were generated for the HYPOTHESES of gf_pkg (checked before reset is released), every lane's checksum matches the model's in every slot, and every lane sent its whole stream

A run prints BENCH PASS as its last line only when no check failed. A watchdog ends the run with BENCH FAIL after 1.15 times the stream's length plus 20 us.

The RTL's assertions are checked only from the first reset of their module on. A netlist started from random state can present a clock edge before any reset, with registers that hold nothing yet, so each module with assertions sets a flag at its first reset, which synthesis does not see. ``make assertion-fails`` runs the review run from a random start (``+verilator+rand+reset+2``) on RTL whose corr_bank send order is stuck on its first hypothesis (tests/cases/corr_bank_order.sed), and passes only when corr_bank's assertion reports it, after reset. ``make high-water-fails`` runs workload on registers that read panel p's second lane's mark into its first lane's field and leave the second lane's field undriven (tests/cases/high_water_lane.sed), and passes only when the high-water check reports a spread of mark plus skew above 2 words (1 to 21 words there). ``make ci`` runs both of these and the top's unit bench.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 16

   * - run
     - what it does and checks
     - finding
   * - workload
     - Four slots of three or four devices each, with a weak device below the threshold and an admission at beam 2, all lanes at the common word rate with 8 words of skew and ppm from -200 to +200. Prints ``FIGURE re_per_cycle``, the RE words given to each partition per core cycle over the four slots, and fails below 0.64. Reads the high-water marks, holds each to 27 of 32 and each lane's mark plus its skew to within 2 words of every other lane's (below), reads the overflow flags, tests byte strobes, unmapped addresses (SCRAMBLE_h for h = HYPOTHESES among them) and STATUS_CLEAR. THRESHOLD and REPETITIONS are written with a read of the same register issued at the same edge, and THRESHOLD once more with the read one edge later. After the stream each lane clock leaves out four edges in turn, a gap well under the monitor's 12 cycles, and the mask must still hold all four panels.
     - R5
   * - clock_stop
     - Lane 7 has no clock when rst_n is released (its stopped bit is read) and starts in the warm-up slot, so panel 3 joins at the next header. Lane 2 then stops in symbol 6 of a slot with devices: the panel mask is read 20 cycles after its last word, its stopped bit later, and every RE around the drop is checked against both values. The lane restarts in symbol 9 and panel 1 rejoins at the next header.
     - R3
   * - rejoin
     - Lane 4 stops in one slot and restarts in the next, so panel 2 misses a whole slot while lane 5 keeps running. Lane 2 restarts just after its own slot header has passed, so lane 3 waits at that header alone and both meet a slot later. Lane 6 of the late panel 3 stops and restarts, and the panel rejoins at the next header. The active mask is read after each rejoin and the overflow flags at the end.
     - R8, R12, R13
   * - core_reset
     - Before the stream, rst_n twice with every lane clock halted, once after an even and once after an odd number of edges, and LANE_STATUS read in the first cycle after each. rst_n in symbol 6 of a slot with devices, with a read in the first cycle after it. The registers are written again, the lost slot's devices never appear and the counters restart. Then a new scrambling ID for hypothesis 3, which an earlier slot used with its old ID, and REPETITIONS = 2 are written, cfg_rst_n is asserted alone, SCRAMBLE_3 is read in the first cycle after it, and the next slots detect the new ID and accumulate over two slots.
     - R15
   * - lane_reset
     - Each of the eight lanes is soft-reset once in mid-traffic, two panels a slot, with a read of LANE_STATUS in the first cycle after each reset ends. Every sum is checked by the drop-window rule, and each panel rejoins at the next header. Then, twice, four devices are admitted with REPETITIONS = 2 and all eight lanes are soft-reset together in symbol 4 of their second slot, so the set empties between two positions of one accumulator word. The mask reads 0, all panels rejoin at the next header, and each word holds exactly the positions summed before the reset.
     - R4
   * - word_flush
     - Four devices are admitted with REPETITIONS = 7 and held over seven slots. In each of the last six, all eight lanes are soft-reset together in another payload symbol (3, 4, 6, 7, 9 and 10), two positions later in the symbol each time, and released three symbols later. The set empties inside accumulator words, so the header sends words with only one or two lanes summed, and the lanes that no panel presented must leave the stored sums unchanged. Every sum is checked by the drop-window rule, the mask reads 0 after each reset, and all panels rejoin at the next header.
     -
   * - backpressure
     - dec_ready is 1 in 40% of the cycles. Ten devices arrive for eight regions, so two occasions are counted as dropped at each DMRS symbol while the regions are held. REGIONS is read with all regions in use, and DETECTIONS at the end.
     -
   * - repetitions
     - Slot numbers 74 to 3 across the frame wrap. A strong device is accumulated over eight repetitions, with sums up to 314,840, so no value saturates. REPETITIONS is set to 1 between the beam 1 and beam 2 admissions of the same slot, so a device admitted at beam 2 is read out after one slot. One device a slot follows.
     - R1, R2
   * - review
     - 1-PRB occasions at the top of the carrier and no noise, so energies are exact. A device with energy 40 on each panel's own beam and 5 elsewhere is admitted at beam 2 with a running sum of 125 against a threshold of 100. Hypothesis A at 110 on beam 0 is replaced by B at 200 on beam 2 in the same occasion, and B is read out with beam 2. Four devices on the last four occasions are admitted at beams 1 and 3, late in the occasion sequence. In a last slot THRESHOLD is 3,014,656. Two devices reach exactly that sum on beam 0 and are never admitted. Four devices keep three panels' beam 0 energies (up to 2^20 - 1) while a fourth panel lifts the sum to THRESHOLD + 1 on beam 1, where they are admitted. Each word of the first two has a squared sum of 255 modulo 256, one below the next energy step, and an even energy.
     - R1, R11, R14

The generator refuses a run in which a region freed at a slot header could be taken by an admission before its readout surely ends (193 beats a device at the run's dec_ready rate, with margin), and one in which rst_n falls while a readout may still be running, so every expected region number is fixed by the stimulus alone.

Decisions
---------

The interface specification leaves some points open. The model and the testbench take them as follows.

- An admission that finds no free region is counted as dropped at each DMRS symbol where it is decided, so an occasion held out for a whole slot counts four times.
- A device admitted in a slot in which every panel leaves before symbol 11 is never confirmed. It is released at the slot's end without output and still counts as admitted.
- A replacement is not counted as an admission.
- The repetitions field of the header holds the effective count (1 to 8).
- All four panels are expected to contribute from the first header after the warm-up slot, and after rst_n from the first header that follows the release.
- A panel whose lane stops or is soft-reset in mid-slot is expected back at the next slot header when its lanes are running again well before it, and at the header after that when the lane restarts just after its own header has passed.

Coverage
--------

The sign-off coverage check (signoff 1.6d, ``signoff run signoff/NAME.toml --only coverage``) runs the bench's runs at each level and counts every module's instances as one. The partition's bench leaves out word_flush, which tests the top's gather stage and drives the partition's lanes as lane_reset does. The partition's modules are counted inside gf_rx, where the same runs test them.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - gf_rx
     - 98.02% (1,736 of 1,771)
     - 97.00% (678 of 699)
   * - gf_chan
     - 96.96% (605 of 624)
     - 95.14% (235 of 247)

Both levels pass the 90% bar with no exclusion. The branches that no run reaches are listed below. Those of gf_chan are a subset of those of gf_rx.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - branch
     - reason
   * - clock_mux.sv:9, reset_sync.sv:23
     - The scan_mode arms. The scan ports are held at 0, so no run clocks the design from scan_clk or bypasses a reset synchronizer.
   * - chan_cfg.sv:59, registers.sv:295, registers.sv:258, deskew.sv:367
     - No program writes WIDTH = 7 or REPETITIONS above 8, reads LANE_RESET or clears the overflow flags.
   * - device_table.sv:64, 66
     - The device table clamps REPETITIONS again, but the register file already hands it 1 to 8, so neither arm can be taken in gf_rx.
   * - acc_engine.sv:140
     - Accumulator saturation. The largest sum in any run is 314,840, below 2^19.
   * - energy.sv:73, selection.sv:184
     - The energy cap. Only a correlation word with all four components at -32,768 reaches it, and no device is that strong.
   * - device_table.sv:153
     - Release of an unconfirmed device. No run has every panel leave between an admission and symbol 11 of the same slot.
   * - deskew.sv:221
     - A partition found misaligned while ACTIVE. This needs a short clock stop that loses words, and the bench's clock gaps lose none.
   * - lane_rx.sv:99, deskew.sv:365, deskew.sv:325
     - Buffer overflow, and rx_avail at its ceiling of 31, which needs a full buffer. The buffers are sized for the 8-word skew allowance, so only a lane outside it can overflow.
   * - deskew.sv:194, both arms
     - Headers of different slots at the two lanes of a panel in RESYNC. Both lanes carry the same slot number at a header and a buffer cannot hold a whole slot, so only lanes that disagree on the slot number get there.
   * - deskew.sv:212, lockstep.sv:123, 149
     - The skip of a waiting partition, at the pending limit or at a header of another slot. No run produces a partition that reaches its header outside the hold and the pending limit, which the lockstep chapter sizes for the skew allowance.

Mutants
-------

The sign-off mutant check (``signoff run signoff/NAME.toml --only mutants``) draws 30 mutants over all modules and 20 more in control logic, and a mutant counts as caught when some run fails. At the top 26 of the 30 are caught (26 needed) and 19 of the 20 (14 needed). Three of the 30 and one of the 20 are proved not to change any output and are replaced by the check. The survivors are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - reason
   * - estimate.sv:85, read_return stuck at 1 in ``!read_return``
     - An idle send of the estimate unit is no longer held back by a read return. No run shows a difference at the outputs, and the cause has not been traced.
   * - lockstep.sv:147, member[1] stuck at 1 at a header pop
     - Partition 1 is sent the header pop even when it is outside the set. No run shows a difference at the outputs. The one case in which the pop replaces a skip, a partition waiting at a header of another slot, is reached by no run (lockstep.sv:149 under Coverage).
   * - reset_sync.sv:12, stage1_q of a lane's toggle reset synchronizer never reset
     - The synchronizer can release one lane clock edge early. No run shows a difference at the outputs.
   * - clock_mux.sv:9, scan_clk inverted
     - The scan ports are held at 0, so no run selects scan_clk.
   * - deskew.sv:111, skip_q stuck at 0 (control)
     - No run sends rx_skip to a waiting partition (deskew.sv:212 and lockstep.sv:123 and 149 under Coverage).

The mutant in the gather stage of panel_sum that keeps the lanes of the previous word when a new word is opened (panel_sum.sv:218, same_word stuck at 1) shows only when the set empties after the first position of a word. A word cut after its second position has no stale lane to send, because the third lane is never stored. lane_reset caught it until the cfg_clk divider took the core reset, after which its register accesses came one core cycle earlier and its two full-lane resets landed after a word's second and third positions. word_flush was added for it. With the present RTL its six resets land after a word's first position three times, after the second twice and after a whole word once (the run prints the last position summed for each drop), and each of the three first-position drops fails the mutant.
