Interface
=========

gf_rx receives one 400 MHz FR2 carrier from four dual-polarized panels over eight serial lanes, detects grant-free devices on 16 DMRS occasions, and streams each device's combined payload and channel energy to the PUSCH decoder. This document specifies what is seen at the ports of gf_rx and of its partition gf_chan, and the registers, fully enough to verify from. Sizes, clocks and the floorplan are derived in the plan.

Conventions
-----------

All numbers are two's complement unless called unsigned. ``sat(x, n)`` limits ``x`` to the signed range of ``n`` bits. ``x >>> n`` is an arithmetic shift right (floor). A complex value is written ``(I, Q)``. A cycle is a core_clk cycle unless a lane or cfg_clk cycle is named.

Ports of gf_rx
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - 1,105.92 MHz core clock
   * - rst_n
     - in
     - 1
     - async
     - resets the whole receiver, asserted low
   * - cfg_rst_n
     - in
     - 1
     - async
     - resets the AXI4-Lite slave alone, asserted low
   * - cfg_clk_o
     - out
     - 1
     -
     - forwarded cfg_clk (core_clk / 2), the AXI4-Lite interface clock
   * - lane{k}_rclk
     - in
     - 1
     -
     - recovered clock of lane k (k = 0 to 7), 781.25 MHz +/-200 ppm
   * - lane{k}_valid
     - in
     - 1
     - lane{k}_rclk
     - a word is present
   * - lane{k}_sync
     - in
     - 1
     - lane{k}_rclk
     - the word is a slot header
   * - lane{k}_data
     - in
     - 32
     - lane{k}_rclk
     - RE word or header
   * - dec_valid, dec_first, dec_last
     - out
     - 1 each
     - core_clk
     - decoder stream control
   * - dec_data
     - out
     - 128
     - core_clk
     - header or data beat
   * - dec_ready
     - in
     - 1
     - core_clk
     - decoder accepts the beat
   * - axi_awaddr, axi_awvalid
     - in
     - 12, 1
     - cfg_clk
     - write address; bits 1:0 are ignored
   * - axi_awready
     - out
     - 1
     - cfg_clk
     - write address accepted
   * - axi_wdata, axi_wstrb, axi_wvalid
     - in
     - 32, 4, 1
     - cfg_clk
     - write data and byte strobes
   * - axi_wready
     - out
     - 1
     - cfg_clk
     - write data accepted
   * - axi_bresp, axi_bvalid
     - out
     - 2, 1
     - cfg_clk
     - write response, always OKAY (0)
   * - axi_bready
     - in
     - 1
     - cfg_clk
     - write response taken
   * - axi_araddr, axi_arvalid
     - in
     - 12, 1
     - cfg_clk
     - read address; bits 1:0 are ignored
   * - axi_arready
     - out
     - 1
     - cfg_clk
     - read address accepted
   * - axi_rdata, axi_rresp, axi_rvalid
     - out
     - 32, 2, 1
     - cfg_clk
     - read data and response, always OKAY (0)
   * - axi_rready
     - in
     - 1
     - cfg_clk
     - read data taken
   * - scan_clk, scan_en, scan_mode
     - in
     - 1 each
     -
     - scan shift clock, shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 19 each
     - scan_clk
     - scan chains: 4p to 4p+3 pass through partition p, 16 and 17 are the top's core chains, 18 its cfg chain

Lane k belongs to panel k/2 and carries polarization k mod 2 of that panel. In mode func, scan_mode and scan_en are held at 0, and scan_out shows the last flop of each chain, which carries no meaning there. In mode shift both are 1 and scan_clk clocks every scan flop. The AXI4-Lite ports are timed against cfg_clk_o, the clock that the fabric receives.

Lane words
----------

A word is taken on the rising edge of lane{k}_rclk when lane{k}_valid is 1.

.. list-table::
   :header-rows: 1

   * - lane{k}_sync
     - lane{k}_data
   * - 0
     - RE: I in bits 31:16, Q in bits 15:0
   * - 1
     - slot header: bits 6:0 are the slot number in the frame (0 to 79), the rest are 0

Each slot on a lane is one header followed by 14 symbols of ``12 x CARRIER`` RE words each, symbol by symbol, subcarrier 0 first. Every lane carries the same number of words between headers, at no more than 0.707 words a core cycle. Lanes may be skewed against each other by up to 8 words. Words that arrive while their lane is in reset are dropped.

A lane must deliver every word while its clock runs. Words may be lost only in a clock stop that lasts longer than 12 core cycles (about 8.5 lane words). A stop is measured between two rising edges of the lane clock. One longer than 12 core cycles is always detected, one of 11 to 12 cycles may be, since the clock is sampled on core_clk, and one of 11 cycles or less never is. A detected stop acts as a longer one. A stop that loses words and is not detected leaves the panel's positions paired wrongly until the next slot header, where the lanes are found misaligned and resynchronized.

Slot structure
--------------

.. list-table::
   :header-rows: 1

   * - symbols
     - use
   * - 0, 1
     - not used
   * - 2, 5, 8, 11
     - DMRS; symbol 3k+2 is received on beam k (k = 0 to 3)
   * - 3, 4, 6, 7, 9, 10, 12, 13
     - payload; symbols 3k+3 and 3k+4 are received on beam k

Occasion o (0 to 15) covers the subcarriers ``12 x (FIRST + o x WIDTH)`` to ``12 x (FIRST + (o + 1) x WIDTH) - 1``, where FIRST and WIDTH are fields of the OCCASIONS register. Occasions must lie inside the carrier. The payload index of a position of occasion o is ``ordinal x 72 + (subcarrier - first subcarrier of o)``, where ordinal 0 to 7 numbers the payload symbols in order. The beam segment of a payload index is ``ordinal / 2``.

Detection arithmetic
--------------------

Gold sequence. Hypothesis h tests the sequence of TS 38.211, section 5.2.1, initialized as in section 6.4.1.1.1.1 with ``c_init = (2^17 x (14 x slot + symbol + 1) x (2 x ID + 1) + 2 x ID + SCID) mod 2^31``, where slot is the header's slot number, symbol the DMRS symbol (2, 5, 8, 11), and ID and SCID are the fields of register SCRAMBLE_h. Subcarrier m of the carrier (counted from 0) carries ``r(m) = (1 - 2c(2m), 1 - 2c(2m+1))``, without the usual scaling by the square root of one half.

Correlation. For occasion o, DMRS symbol 3k+2, polarization q and hypothesis h, the accumulator is ``A = sum over the occasion's subcarriers m of y(m) x conj(r(m))`` in 24 bits, where ``y x conj(a, b) = (yI a + yQ b, yQ a - yI b)``. Each component of the correlation word is ``sat(A >>> 6, 16)``. The correlation word is ``{pol0 I, pol0 Q, pol1 I, pol1 Q}``, 16 bits each, pol0 in bits 63:48.

Energy. The energy of a correlation word is ``min((I0^2 + Q0^2 + I1^2 + Q1^2) >> 8, 2^24 - 1)``, unsigned.

Weighting. A payload RE y of polarization q and an estimate word with components (eI, eQ) of that polarization give ``(sat((yI eI + yQ eQ + 2^14) >>> 15, 16), sat((yQ eI - yI eQ + 2^14) >>> 15, 16))``.

Combining. The sum of a position is the sum over the contributing panels of both polarizations' weighted REs, 19 bits for I and for Q. The accumulator adds it to the stored value with ``sat(old + sum, 20)`` for each of I and Q.

Detection and accumulation
--------------------------

A device is a hypothesis detected on an occasion. Up to eight devices are held at once, one in each device region of the accumulator.

Admission. After the correlations of DMRS symbol 3k+2 of occasion o, the running sum of hypothesis h is ``S(h) = sum over the active panels p of the largest energy of h on p over beams 0 to k of this slot``. The leader is the hypothesis with the largest S, the lowest number on a tie.

- If no device is held on o, S(leader) > THRESHOLD and a region is free, the leader is admitted to the lowest free region at once. The device records the occasion, hypothesis, slot number, beam k and REPETITIONS. If no region is free, the admission is counted as dropped.
- If o holds a device admitted in this slot whose hypothesis d is not the leader and S(leader) > S(d), the leader replaces it.
- A region is cleared to zero when a device is admitted to it or replaced in it, so segments before the admission read as zero.
- For each occasion that holds a device, the device's correlation word of beam k is returned to each active partition as its estimate, before the occasion's first payload position of symbol 3k+3.

Selection. After the correlations of symbol 11, each device admitted in this slot is confirmed. Its 16 words (four panels, four beams) are read back, the receive beam of each panel is the beam of the largest energy (the lowest on a tie), and the channel energy is the sum of those energies over the active panels. The running sums after symbol 11 equal the joint selection over the four beams of each panel, so a device that survives to symbol 11 is the joint winner and is never released there.

Accumulation. The payload positions of an occasion that holds a device are accumulated into its region. Word ``w = device x 192 + index / 3`` holds the sums of indices ``3 x (index / 3)`` to ``3 x (index / 3) + 2``. A device is accumulated over REPETITIONS slots, its admission slot included. Its region is read out after the last of them and is free again once its last beat is taken.

Panels. A panel contributes to a position only while it is in the active mask. A panel whose lane clock stops, or whose lane is soft-reset, leaves the active mask within 16 cycles of the last word. It rejoins only at a slot header that its lanes and the active panels reach with the same slot number. It rejoins at the first such header that reaches its lanes 40 cycles or more after its lane clock runs again and its LANE_RESET bit is 0, and may rejoin at an earlier one.

Decoder output
--------------

A device is sent as one header beat (dec_first = 1) and 192 data beats, the last with dec_last = 1. A beat moves when dec_valid and dec_ready are both 1. dec_valid, dec_first, dec_last and dec_data hold while dec_valid is 1 and dec_ready is 0. Devices are sent in the order in which their last slot ends, the lower region first when two end together. dec_valid may fall between the beats of one device, because the beats are read from the accumulator in cycles that its read-modify-writes leave free. With dec_ready held at 1 and no other accumulator traffic, the header is followed, after a gap of five cycles, by the 192 data beats on successive cycles. dec_ready may stay 0 for any time. A device's region stays in use until its last beat is taken, so admissions meanwhile find one region fewer.

.. list-table:: header beat
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - device region
   * - 7:4
     - occasion
   * - 11:8
     - hypothesis
   * - 19:12
     - receive beam of panel p in bits 13+2p:12+2p
   * - 23:20
     - panel mask at the selection
   * - 27:24
     - repetitions, the effective count (1 to 8)
   * - 38:32
     - slot number of the admission
   * - 41:40
     - beam of the admission
   * - 95:64
     - channel energy
   * - others
     - 0

A panel outside the panel mask reports receive beam 0 and adds no energy.

Data beat i (0 to 191) carries accumulator word i of the region: RE ``3i + j`` (j = 0 to 2) has I in bits ``40j + 39 : 40j + 20`` and Q in bits ``40j + 19 : 40j``. Bits 127:120 are 0.

Registers
---------

The registers are read and written over AXI4-Lite on cfg_clk. The operating settings live in the core domain, are reset by rst_n alone, and are read back from there. Unmapped addresses read as 0, and bits outside the fields read 0. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4752_0100
     -
   * - 0x004
     - CARRIER
     - RW
     - 264
     - 8:0 carrier width in PRBs, at most 264
   * - 0x008
     - OCCASIONS
     - RW
     - 0x0006_0000
     - 8:0 FIRST, the first PRB of occasion 0; 18:16 WIDTH, PRBs per occasion, 1 to 6, where 0 acts as 1 and 7 as 6
   * - 0x00C
     - THRESHOLD
     - RW
     - 0xFFFF_FFFF
     - admission threshold on S, unsigned; the reset value admits nothing
   * - 0x010
     - REPETITIONS
     - RW
     - 1
     - 3:0 slots a device is accumulated; 0 acts as 1 and values above 8 as 8
   * - 0x014
     - LANE_RESET
     - RW
     - 0
     - bit k holds lane k in soft reset
   * - 0x018
     - LANE_STATUS
     - RO
     - 0
     - 7:0 lane clock stopped; 15:8 buffer overflow seen (sticky); 19:16 active panel mask; a lane whose clock is stopped when rst_n is released reads as stopped from the first read after the release
   * - 0x01C
     - STATUS_CLEAR
     - WO
     -
     - writing 1 clears: bit 0 the high-water marks, bit 1 the overflow flags, bit 2 the counters; reads 0
   * - 0x020
     - HIGH_WATER_LO
     - RO
     - 0
     - highest buffer fill of lanes 0 to 3, lane k in bits 8k+5:8k
   * - 0x024
     - HIGH_WATER_HI
     - RO
     - 0
     - lanes 4 to 7
   * - 0x028
     - DETECTIONS
     - RO
     - 0
     - 15:0 devices admitted; 31:16 admissions dropped for want of a region (both wrap)
   * - 0x02C
     - REGIONS
     - RO
     - 0
     - 7:0 region in use
   * - 0x040 + 4h
     - SCRAMBLE_h
     - RW
     - 0
     - 15:0 ID; 16 SCID (h below HYPOTHESES, so 0x040 to 0x04C at HYPOTHESES = 4)

Address bits 11:2 select a register, and bits 1:0 are ignored. Writes to read-only and unmapped offsets change nothing and are answered OKAY. The byte strobes select the bytes of a register that a write changes, and a field that spans two bytes (CARRIER, FIRST) is merged bit by bit. STATUS_CLEAR acts only on the bits of byte 0 that are strobed. Fields read back as written, so REPETITIONS and WIDTH may read a value that acts as another.

Settings take effect as follows: CARRIER and OCCASIONS at the next slot header; SCRAMBLE_h at DMRS symbol 3k+2 when written before the first word of symbol 3k+1 arrives, from the DMRS symbol after it when written more than 40 cycles after that word, and at either in between; THRESHOLD at the next admission decision; REPETITIONS at the next admission; LANE_RESET at once. A held device keeps the REPETITIONS of its admission. DETECTIONS counts one admission for each device admitted, including one that is later released without output, and none for a replacement. It counts one drop for each occasion and DMRS symbol whose leader is above the threshold while no region is free, so an occasion held out for a whole slot counts four drops.

Transfers and ordering
----------------------

The slave takes one write and one read at a time, and the two are independent. AW and W may be presented in either order or together. A write is issued at the cfg_clk edge that completes the later of its AW and W handshakes, and a read at the edge of its AR handshake. axi_awready and axi_wready are 0 from their handshakes until the write's B handshake, and axi_arready from its handshake until the R handshake. axi_bvalid rises one cfg_clk cycle after the write is issued, when the register holds the new value and the setting has been sent to the partitions. axi_rvalid rises one cfg_clk cycle after the read is issued, with data sampled from the registers in that cycle. With the response taken at once, writes follow one another every three cfg_clk cycles, and reads alike.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a read and a write of one register issued at the same cfg_clk edge
     - the read returns the value before the write
   * - a read issued at a later edge than a write of the same register
     - the read returns the new value
   * - a read issued at an earlier edge than the write
     - the read returns the old value
   * - an admission or drop in the core cycle in which STATUS_CLEAR bit 2 takes effect
     - the counter is cleared and the event is counted, so the field reads 1
   * - a buffer fill above the high-water mark in the cycle in which STATUS_CLEAR bit 0 takes effect
     - the mark is cleared and follows the fill again from the next cycle
   * - a buffer overflow in the cycle in which STATUS_CLEAR bit 1 takes effect
     - the flag stays set
   * - a read of LANE_STATUS, HIGH_WATER_LO or HIGH_WATER_HI issued after the response of a STATUS_CLEAR write
     - shows the clear
   * - a read of LANE_STATUS, HIGH_WATER_LO or HIGH_WATER_HI issued before the response of a STATUS_CLEAR write
     - shows the value before or after the clear
   * - LANE_RESET bit k cleared while lane k's clock is stopped, or the clock restarting while the bit is 1
     - the lane stays in reset until both have ended
   * - several occasions above the threshold after one DMRS symbol
     - decided in ascending order of occasion, each admitted to the lowest region free at its decision
   * - a region freed by its last beat in the cycle of an admission decision
     - the region is free for later decisions only
   * - two devices whose last slots end at one slot header
     - the lower region is sent first
   * - a read or write presented in the first cycle after a reset ends
     - taken when the ready rises and completed normally


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - while it is asserted
   * - rst_n
     - everything
     - no port accepts a transfer; dec_valid is 0 from the third core_clk cycle of the reset; cfg_clk_o is low
   * - cfg_rst_n
     - the AXI4-Lite slave and its transfer state; a transfer in progress is dropped without a response, except that a write whose AW and W had both been taken is still performed
     - axi_awready, axi_wready and axi_arready are 0; the registers and the datapath keep running
   * - LANE_RESET bit k
     - lane k's buffer, pointers and deskew state, after its panel has left the active mask
     - lane k's words are dropped; the panel is out of the sum
   * - lane k clock stopped
     - as the soft reset, until the clock runs again
     - as the soft reset
   * - lane k buffer overflow
     - as the soft reset, once; the overflow flag of lane k is set
     - as the soft reset

rst_n and cfg_rst_n are asserted asynchronously and released through two-stage synchronizers, and the clocks must run while they are asserted. The slave is in reset whenever either is asserted. After the release of either, axi_awready, axi_wready and axi_arready rise at the third rising edge of cfg_clk, and an access presented from the first cycle after the release is taken at the fourth. After rst_n each panel joins at the first slot header that reaches its lanes 40 cycles or more after the release, or at an earlier one. An access in the first cycle after a reset ends is accepted and completes normally.

cfg_clk, and with it cfg_clk_o, stops low while rst_n is asserted. It falls at the latest on the second core_clk rising edge after rst_n falls. Its first rising edge after the release is the third core_clk rising edge after rst_n rises, or the fourth when rst_n rises within the recovery window of a core_clk edge. From then on cfg_clk runs at core_clk / 2, rising with a core_clk rising edge. cfg_rst_n does not stop it.

Partition gf_chan
-----------------

The partition has no cfg_clk. Every top-facing output is driven by a register and every top-facing input is taken into a register first. The buses are specified by unit in the plan.

.. list-table::
   :header-rows: 1

   * - bus
     - direction
     - signals
   * - lanes
     - in
     - lane0_rclk, lane0_valid, lane0_sync, lane0_data[31:0], lane1_* alike
   * - clock, reset, test
     - in, out
     - core_clk, scan_clk, rst_n (asserted asynchronously into the partition's own reset flop, released at the next core_clk edge), scan_en, scan_mode, scan_in[3:0], scan_out[3:0]
   * - lockstep
     - out, in
     - rx_avail[4:0], rx_hdr, rx_slot[6:0], rx_state[1:0]; rx_pop, rx_skip
   * - correlations
     - out
     - corr_valid, corr_hyp[3:0], corr_occasion[3:0], corr_beam[1:0], corr_data[63:0], nrg_data[23:0]
   * - estimates
     - in
     - wgt_est_valid, wgt_est_occasion[3:0], wgt_est_keep, wgt_est_data[63:0]
   * - weighted payload
     - out
     - wgt_valid, wgt_sync, wgt_occasion[3:0], wgt_index[9:0], wgt_slot[6:0], wgt_data[63:0]
   * - registers
     - in
     - cfg_valid, cfg_addr[3:0], cfg_data[16:0], cfg_panel[1:0] (tied to the instance's panel number)
   * - status
     - out
     - stat_stopped[1:0], stat_overflow[1:0], stat_high_water0[5:0], stat_high_water1[5:0]
