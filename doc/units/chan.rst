Channel partition signal processing
===================================

gf_chan takes one RE position a cycle from its lane receiver (``lanes``), tags it in the demapper, correlates the DMRS of every occasion against the HYPOTHESES Gold sequences, and weights the payload of every occasion that holds a device by the conjugate of its estimate. Arithmetic follows the interface document (Detection arithmetic). This chapter covers everything in the partition except ``lanes``, which is specified with the lockstep.

Structure
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - u_clock_mux
     - clock_mux
     - core_clk, scan_clk
     - partition root clock, scan_clk in scan_mode
   * - u_cfg
     - chan_cfg
     - root
     - partition copies of the registers, lane soft reset levels and clear pulses
   * - u_lanes
     - lanes
     - root, lane clocks
     - lane receivers, deskew, rx_pop and rx_skip entry registers, ``pos_`` positions
   * - u_demap
     - demap
     - root
     - symbol, subcarrier and occasion counters, position tags
   * - u_corr_bank
     - corr_bank
     - bank gate
     - Gold generators (gold_gen, cinit_calc), accumulators, send order, energy, running best (best_store)
   * - u_chan_est
     - chan_est
     - root, one gate per occasion
     - the 16 estimates and keep flags
   * - u_weight
     - weight
     - root and weight gate
     - two complex multipliers by the conjugate estimate

rst_n, which the top's reset synchronizer releases on core_clk, enters through one register that it clears at once and that rises on the edge after its release, so the partition is in reset from the first edge whatever state that register powers up in. The inputs cfg_*, cfg_panel and wgt_est_* are taken into entry registers in gf_chan. rx_pop and rx_skip go straight to ``lanes``, which holds their entry registers. Every corr_, nrg_ and wgt_ output is driven by the last register of its unit with no logic after it, and its fields are 0 in every cycle that carries no word. scan_out is tied to 0 until the chains are stitched.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a position is on ``pos_``. The latency from rx_pop to ``pos_`` belongs to ``lanes`` and is added to the figures below. Every stage is fixed, so the four instances, popped together, emit in the same cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - correlation path
     - weighting path
   * - 1
     - demap tags
     - demap tags, estimate and keep read
   * - 2
     - I + Q and I - Q of both polarizations, Gold bits of every hypothesis
     - operands
   * - 3
     - accumulator bits 5:0 and their carry
     - Booth rows reduced to four carry-save rows
   * - 4
     - accumulator bits 23:6, occasion closed
     - rounded totals
   * - 5
     - correlation words held, step 0 selected
     - ``wgt_`` output
   * - 6 + j
     - word j saturated and registered
     -
   * - 7 + j to 9 + j
     - energy of word j (three stages), running best compared
     -
   * - 10 + j
     - ``corr_`` and ``nrg_`` output of word j
     -

A header gives wgt_sync and wgt_slot 5 cycles after it is on ``pos_``. A payload position gives its wgt_ word 5 cycles later, and every other position gives an all-zero output then. Word j (0 to HYPOTHESES - 1) of an occasion leaves 10 + j cycles after the occasion's last DMRS subcarrier is on ``pos_``.

Demapper
--------

A header (pos_header) starts a slot. It sets symbol and subcarrier to 0, stores the slot number and samples CARRIER, FIRST and WIDTH for the whole slot. Each further position advances the subcarrier, and the last subcarrier of a symbol (12 x CARRIER - 1) advances the symbol. After symbol 13, and before the first header after reset, positions are dropped. Occasion o starts at subcarrier 12 x (FIRST + o x WIDTH). A WIDTH field of 0 acts as 1 and 7 as 6, so the occasion length is always 12 to 72.

.. list-table:: tags, registered
   :header-rows: 1

   * - tag
     - meaning
   * - tag_header, tag_slot
     - header, its slot number (tag_slot holds the slot number for every other position)
   * - tag_dmrs
     - any position of symbol 2, 5, 8 or 11; advances the Gold generators
   * - tag_trigger
     - subcarrier 0 of symbol 1, 4, 7 or 10; starts c_init of the next DMRS symbol
   * - tag_pilot, tag_first, tag_last
     - DMRS position of an occasion, its first and its last subcarrier
   * - tag_payload, tag_index
     - payload position of an occasion, ordinal x 72 + subcarrier offset
   * - tag_occasion, tag_beam
     - occasion, and beam k of DMRS symbol 3k + 2 (for a trigger, of the next DMRS symbol)

Gold generators
---------------

One x1 register is shared by all hypotheses, because x1 always starts from 1, and each hypothesis has its own x2 register (gold_gen). Both step twice per position of a DMRS symbol, from subcarrier 0, so positions before occasion 0 advance them too. Bits 1:0 of x1 xor x2 are c(2m) and c(2m + 1) of subcarrier m.

The 1,600-step warm-up is never run. x1 is loaded with its state after the warm-up, and the x2 state after the warm-up is a fixed GF(2) matrix times c_init, built as 31 xor trees. Both constants are in rtl/gold_pkg.sv, which is generated by scripts/gold_pkg.py from the recurrences of TS 38.211, section 5.2.1. The unit test script fails when the file and the script disagree.

c_init is computed by cinit_calc at each trigger, one hypothesis a cycle, in four stages: SCRAMBLE_h select, the product (14 x slot + symbol + 1) x (2 ID + 1) modulo 2^14 reduced to four carry-save rows, the sum, and the xor trees. Only bits 13:0 of the product reach c_init, and bits 16:0 are 2 ID + SCID. Each x2 register is loaded as its result appears, and the last one holds its new state HYPOTHESES + 6 cycles after the trigger is on ``pos_``. The trigger comes a whole symbol (at least 12 x CARRIER positions, so at least that many cycles) before the DMRS symbol, which leaves ample time whenever the carrier holds the 16 occasions.

Correlation and send order
--------------------------

Every correlation part of a subcarrier is one of +-(yI + yQ) and +-(yI - yQ): the I part of y x conj(r) takes the difference when c(2m) xor c(2m + 1) and is negated when c(2m), and the Q part takes the sum when c(2m) xor c(2m + 1) and is negated when c(2m + 1) is 0. The sum and difference are computed once for all hypotheses. Each hypothesis has four 24-bit accumulators (pol0 I, pol0 Q, pol1 I, pol1 Q), restarted by the first subcarrier of the occasion.

To keep the carry chain short, bits 5:0 are added in the cycle after the sum and difference, and bits 23:6 one cycle later with the carry out of bit 5. Bits 23:17 of a term are copies of its sign, so they only step by -1, 0 or +1; that step is kept beside bits 16:6 and applied at the next update or when the occasion closes. Only bits 23:6 are kept for the word. When an occasion closes, every hypothesis' bits 23:6 are copied into a held register, and ``sat(A >>> 6, 16)`` is applied to one word a cycle as it is sent. The next occasion closes at least 12 positions later, which leaves the HYPOTHESES sends room at every count up to 12.

Step j of an occasion sends hypothesis (cfg_panel + j) mod HYPOTHESES, so four partitions popped together never write one correlation macro in the same cycle. An assertion in corr_bank checks that the sent hypotheses are this rotation without repeats.

Energy and running best
-----------------------

The energy of each sent word is ``min((I0^2 + Q0^2 + I1^2 + Q1^2) >> 8, 2^24 - 1)``, in three stages: radix-4 Booth rows of the four squares reduced to eight carry-save rows, then to two, then the sum. The sum exceeds 24 bits after the shift only when all four parts are -32768, and that case is flagged from the word itself.

nrg_data is the largest energy of the (occasion, hypothesis) on this panel over beams 0 to k of the slot. At beam 0 it is the word's own energy. At beam k > 0 it is the larger of that energy and the stored best of beam k - 1. The store holds 16 x HYPOTHESES entries of 24 bits. Entries are read in exactly the order they were written one DMRS symbol earlier, so the store is a shift register that moves once per sent word, under its own clock gate, with no address decoder or read multiplexer. This needs every DMRS symbol of a slot to close all 16 occasions, which the interface requires by keeping the occasions inside the carrier. A slot cut short by a new header does no harm, because beam 0 of the next slot overwrites every entry before any is read.

Estimates and weighting
-----------------------

A wgt_est_ write with keep = 1 stores the 64-bit word as the occasion's estimate and sets its keep flag. A write with keep = 0 clears the flag and leaves the word. rst_n clears every flag. A write on the wgt_est_ ports in cycle t applies to every position that is on ``pos_`` in cycle t + 1 or later.

A payload position of an occasion whose flag is set is weighted. For each polarization q the real part yI eI + yQ eQ and the imaginary part yQ eI - yI eQ are each one carry-save tree of two radix-4 Booth products (the subtracted product with its digits negated), the sign offsets of the sixteen rows and the rounding constant 2^14. The tree is registered at four rows, then summed, and ``sat(total >>> 15, 16)`` is applied in the output stage. All other positions give wgt_valid = 0 and an all-zero word.

Registers
---------

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - copy
     - reset
     - takes effect
   * - 0 to HYPOTHESES - 1
     - SCRAMBLE_h: ID data[15:0], SCID data[16]
     - 0
     - read for DMRS symbol 3k + 2 during the HYPOTHESES cycles after subcarrier 0 of symbol 3k + 1; a write on cfg_ no later than the cycle in which that position is on ``pos_`` applies to that DMRS symbol
   * - 12
     - CARRIER data[8:0]
     - 264
     - next header
   * - 13
     - FIRST data[8:0], WIDTH data[11:9]
     - 0, 6
     - next header
   * - 14
     - LANE: soft_reset data[1:0]; clear_high_water data[2], clear_overflow data[3]
     - 0
     - levels at once; each clear is a one-cycle pulse per write with its bit set

A write on cfg_ in cycle t is in the copy from cycle t + 2. Writes to addresses HYPOTHESES to 11 and 15 are ignored. cfg_panel is taken into a register and must be static.

Clock gates
-----------

Every gate is a clock_gate with test_enable = scan_en, so every flop shifts in scan mode.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enabled while
   * - u_bank_gate
     - corr_bank
     - reset, a DMRS position or trigger is tagged, or any corr_bank stage is busy
   * - u_low_gate, u_high_gate
     - accumulator bits 5:0 and 23:6
     - a DMRS position of an occasion is in that stage
   * - u_shadow_gate
     - held correlation words
     - an occasion closes
   * - best_store u_gate
     - running best store
     - a word passes the compare stage
   * - u_weight_gate
     - weight multipliers and wgt_data
     - reset, a weighted position is tagged or in flight, or wgt_valid is 1
   * - chan_est g_entry u_gate
     - one estimate word each
     - a keep = 1 write to that occasion

The weight control (valid, header, occasion, index, slot) runs on the root clock, so headers pass while the multipliers are gated.

Verification
------------

``tests/units/chan/run.sh [output folder]`` runs the unit checks below (output in build/chan/units by default) and ends with a line of passed and failed counts. It uses Verilator and Icarus, with a behavioural stand-in for the kit's clock gate cell and a stand-in for ``lanes`` that turns each rx_pop with the word on the lane0 and lane1 ports into a position on ``pos_`` one cycle later. Other hypothesis counts are built from a copy of gf_pkg with HYPOTHESES changed.

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
   * - gold_pkg
     - rtl/gold_pkg.sv is what scripts/gold_pkg.py writes
   * - lint
     - ``verilator --lint-only -Wall`` on gf_chan is clean (waivers in tests/units/chan/lint.vlt: the unconnected scan_in and the package constants used elsewhere)
   * - four-state reset
     - Icarus: no corr_, nrg_, wgt_ or scan_out bit is unknown after reset, through a full slot of random positions
   * - write order at 4, 6, 8, 12
     - four partitions (cfg_panel 0 to 3) popped together over two slots never send one hypothesis in the same cycle, and each burst is the rotation from cfg_panel
   * - write order, rotation from 2p
     - the same test built with corr_bank starting at hypothesis 2p must report collisions and fail at 4 and 6 hypotheses
   * - bit-exact bench
     - four partitions against tests/units/chan/chan_ref.py, a model written from the interface document: every output in every cycle, at the fixed latencies above, at 4, 6, 8 and 12 hypotheses

The bench stimulus covers slots 79, 0 and 1 and others, layouts of 1, 2 and 6 PRBs per occasion up to the full 264-PRB carrier, back-to-back and gapped pops, positions before the first header and after symbol 13, a slot cut short in symbol 5, CARRIER written mid-slot, SCRAMBLE_h rewritten before symbols 4 and 7, estimate writes with keep 0 and 1 including -32768 parts, correlation words that saturate, and words whose energy saturates.

.. list-table:: results
   :header-rows: 1

   * - check
     - result
   * - gold_pkg, lint, four-state reset
     - pass
   * - write order at 4, 6, 8, 12 hypotheses
     - pass, 128 bursts each, no collision
   * - rotation from 2p at 4 and 6 hypotheses
     - fails as required, with collisions
   * - bit-exact bench, five cases
     - pass, up to 61,165 positions a case, every correlation word and weighted output of all four partitions checked

Size and timing
---------------

The cell counts come from Yosys (read_slang, flattened synth, full adders mapped to the kit's FA and HA cells, ABC with the ASAP7 RVT slow-corner libraries), with the lane stand-in in place of ``lanes``, and count tie cells that the flow would share. They are estimates for the unit's share of the partition budget of about 26,000 cells, before placement and without ``lanes``.

.. list-table:: cells at HYPOTHESES = 8
   :header-rows: 1

   * - unit
     - cells
     - of which flops
   * - corr_bank (with energy, best_store, cinit_calc)
     - 19,704
     - 5,815
   * - of which energy
     - 3,990
     - 285
   * - of which best_store
     - 3,073
     - 3,072
   * - of which cinit_calc
     - 1,121
     - 160
   * - weight
     - 8,446
     - 783
   * - chan_est
     - 2,714
     - 1,040
   * - chan_cfg
     - 785
     - 161
   * - demap
     - 595
     - 150
   * - gf_chan without lanes
     - 33,051
     - 8,116

.. list-table:: gf_chan without lanes by hypothesis count
   :header-rows: 1

   * - HYPOTHESES
     - 4
     - 6
     - 8
     - 12
   * - cells
     - 25,940
     - 29,578
     - 33,051
     - 39,990

Each hypothesis costs about 1,770 cells: its x2 register, four accumulators, a held word and 16 entries of the running best store. An area-oriented mapping of the same netlist gives 28,592 cells at 8 hypotheses. Either figure is above the budget before ``lanes`` is added, so the hypothesis count is the main lever.

Mapped module by module, every stage meets the 904.2 ps period at the slow corner before placement (30 ps uncertainty, ideal clocks). Mapped as one flat netlist, ABC builds some adders as slow carry chains and the weight output add shows about -530 ps; with the hierarchy kept through ABC the worst path is -61 ps before sizing. The partition should therefore be synthesized with its arithmetic units kept apart through ABC, or checked after timing repair.
