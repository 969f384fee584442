Lane receiver
=============

``lanes`` receives the two lanes of one panel, aligns them on slot headers and hands RE positions to the demapper when the lockstep pops them. It contains two lane receivers (``lane_rx``), a clock monitor for each lane (``lane_monitor``) and the core read side of both lanes (``deskew``). The lockstep and the rx_ bus between the partitions and the top are specified in the lockstep chapter.

Structure
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - u_lane0, u_lane1
     - lane_rx
     - lane clock, core
     - elastic buffer, Gray pointers and their synchronizers, lane reset, hold acknowledge, clock-presence toggle
   * - u_monitor0, u_monitor1
     - lane_monitor
     - core
     - declares a lane stopped and running again
   * - u_deskew
     - deskew
     - core
     - lane control, header scan, partition state, rx_ outputs, rx_pop and rx_skip entry registers, ``pos_`` and status

Lane domain
-----------

The lane clock passes through clock_mux, so scan_clk clocks the lane flops in scan mode. Each lane has a 32-entry buffer of 33-bit words (lane_sync and lane_data). A word is written straight from the pins on the rising lane clock edge when lane_valid is 1, the lane is out of reset and the buffer is not full. The 6-bit write pointer is kept in binary and in Gray code, both in registers.

The buffer is full when the Gray write pointer and the synchronized Gray read pointer differ in exactly their two top bits. A word that finds the buffer full is dropped and sets the lane's overflow flag, which stays set until the lane is reset.

Three reset_sync instances run on the lane clock.

.. list-table::
   :header-rows: 1

   * - instance
     - asynchronous input
     - output
   * - u_lane_reset
     - rst_n and not lane_hold
     - lane reset of the pointers, the overflow flag and the read pointer synchronizer
   * - u_hold_ack
     - lane_hold
     - 1 after two lane edges with the hold asserted, so the pointers have taken their reset
   * - u_toggle_reset
     - rst_n
     - reset of the clock-presence toggle flop, which toggles on every lane edge

Clock crossings
---------------

Every crossing goes through sync_2ff. The Gray pointer buses run from their registers to the first synchronizer flop with no other logic, so the flow can bound them with the 450 ps maximum delay.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - synchronizer clear
   * - write pointer (Gray, 6 bits)
     - lane, core
     - rst_n or lane_hold
   * - read pointer (Gray, 6 bits)
     - core, lane
     - lane reset
   * - overflow flag
     - lane, core
     - rst_n or lane_hold
   * - hold acknowledge
     - lane, core
     - rst_n or not lane_hold
   * - toggle reset released (alive)
     - lane, core
     - rst_n
   * - toggle
     - lane, core
     - not alive

The toggle is sampled only after its reset has been seen to end, so a lane clock that is absent at reset release leaves no unknown value in the core. The core reads the buffer entries directly (head word and the sync bit and slot of the scan entry), and only at entries that the synchronized write pointer covers.

Clock monitor
-------------

The monitor counts the cycles since the synchronized toggle last changed. stopped is 1 from rst_n on, falls in the cycle after a change is seen, and rises again 12 cycles after the cycle that saw the last change. At 781.25 MHz the synchronized toggle changes every one or two cycles.

Core read side
--------------

For each lane the core keeps a read pointer, a scan pointer and two counts. The scan examines one buffered word a cycle. A position (an RE word) adds to ``positions`` while no header has been found, and to ``beyond`` once one has. The first header sets ``found`` and records its slot number. The scan passes that header and stops at a second one, which in practice needs a very short slot. When the header at the head is taken, ``beyond`` becomes ``positions``, so the positions of the new slot are counted at once. The head is a header when ``found`` is 1 and ``positions`` is 0.

Lane control
------------

Each lane is in one of three modes.

.. list-table::
   :header-rows: 1

   * - mode
     - next
     - condition
   * - RUN
     - DRAIN
     - the monitor reports stopped, the soft reset level is 1, or the overflow flag is seen
   * - DRAIN
     - HOLD
     - always, one cycle later
   * - HOLD
     - RUN
     - hold acknowledge seen, not stopped, soft reset level 0

lane_hold is asserted with HOLD, one cycle after the partition has left ACTIVE (rx_state is DOWN from the DRAIN cycle on). The lane reset is asserted asynchronously by lane_hold. The core clears its read side for the lane in every HOLD cycle, which begins one cycle after the hold reaches the lane, so the read pointer changes by more than one bit only while the lane side is in reset. The hold ends only after the acknowledge shows that the lane pointers have been reset on the lane clock. rst_n puts both lanes in HOLD.

Partition states
----------------

rx_state is the state register.

.. list-table::
   :header-rows: 1

   * - state
     - behaviour
     - leaves to
   * - DOWN (0)
     - a lane is not in RUN. A lane still in RUN discards one word a cycle, headers included, so its buffer never fills
     - RESYNC when both lanes are in RUN
   * - RESYNC (1)
     - each lane discards positions on its own until its head is a header. If both heads are headers of different slots, the header of the older slot is discarded. A lane whose head is a header while the other's is not waits at most 14 cycles, then discards its header and goes on to the next one
     - PENDING when both heads are headers of the same slot
   * - PENDING (2)
     - waits for the lockstep. rx_pop takes both headers (the join), rx_skip discards both
     - ACTIVE on rx_pop, RESYNC on rx_skip
   * - ACTIVE (3)
     - each rx_pop takes one word from each lane, a position or, when both heads are headers, the header
     - RESYNC when the lanes disagree (a header found in one lane where the other has more positions, or headers of different slots)

A lane leaving RUN (stop, soft reset or overflow) sends the partition to DOWN from any state in the same cycle, and the command in the entry register in that cycle is dropped. For two cycles after the partition leaves ACTIVE or PENDING for DOWN or RESYNC, rx_pop and rx_skip are ignored, because the lockstep may have sent them before it saw the new state. A pop that finds neither a position in both lanes nor a header in both is ignored.

The 14-cycle wait covers 8 lane words at -200 ppm (11.3 cycles), the synchronizer phase and the scan. The model leaves the length of this wait open and checks only that it ends early when the partner can never present the header.

Outputs
-------

rx_avail, rx_hdr and rx_slot are registered and already include the command executed in the cycle they are computed in. rx_avail is the smaller of the two lanes' ``positions``, less one for an executed position pop, or the smaller ``beyond`` after an executed header pop, saturated at 31. rx_hdr is 1 when both lanes have found their header and have equally many positions before it, so the header follows the rx_avail positions. rx_slot is the slot number of lane 0's header.

An executed pop loads ``pos_`` in the next cycle: pos_valid, pos_header (the word was a header), pos_slot (the header's slot number, 0 for a position), pos_data0 and pos_data1 (the two lane words). rx_pop at the partition pin in cycle t gives ``pos_`` in cycle t + 2 in every instance. Discarded and skipped words never reach ``pos_``.

Latency
-------

The latency from a lane word to the correlator input is counted step by step in the chapter Lane stop, restart and rejoin, section Latency. The unit testbench measures at most 19.3 cycles from the earliest lane's word to ``pos_`` with 8 words of skew, and the set leaves the mask 15.1 to 16.0 cycles after a stopped lane's last word.

Status
------

stat_stopped is the monitor output. stat_overflow is set when the overflow flag is seen while the lane is in RUN and cleared by clear_overflow, a new overflow taking precedence. The high-water marks hold the largest core-side fill (synchronized write pointer less read pointer, 0 to 32) seen since clear_high_water. The fill is taken into a register first, so the mark follows by two cycles. The buffer depth covers 8 words of skew, the words in flight over the pop loop and a 16-cycle hold at a header (about 27 of 32 entries).

Unit tests
----------

``tests/units/lanes/run.sh [output folder]`` lints ``lanes`` and ``lockstep`` with Verilator -Wall, runs a four-state reset check in Icarus (no control output unknown in or after reset, with one lane clock absent) and runs the testbench ``lanes_tb`` with four ``lanes`` instances and ``lockstep``. Every lane carries the same stream of 200-word slots at the common word rate, with lane clocks from -200 to +200 ppm and skews of up to 7 words plus up to one lane cycle of phase. In every cycle all partitions that present a position must present the same word, both lanes of a partition must pair words of the same index, and every partition must see consecutive words from the header at which it joined.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - also checked
   * - steady
     - all lanes running, then the stream ends two symbols into a slot
     - latency, high-water marks at most 27, every word popped and the marks 0 after the stream
   * - stop
     - lane 2 stops in mid-slot and restarts in the same slot
     - drop within 16 cycles of the last word, stopped flag, rejoin at the next header
   * - absent
     - lane 7 has no clock at reset release and starts in slot 1
     - stopped flag, panel 3 joins at the next header
   * - soft
     - soft reset of lane 0 for 60 cycles and of lane 5 for 3 cycles in mid-traffic
     - each panel rejoins at the next header
   * - r8
     - lane 4 stops past the next header and restarts a slot later
     - rejoin at the header after the restart, no overflow
   * - r12
     - the late panel (7 words behind the others) stops and restarts
     - the set is held at the header and the panel rejoins there
   * - r13
     - lane 0 restarts just after its own header, so lane 1 waits at that header alone
     - lane 1 gives up its wait, both rejoin a slot later, no overflow
   * - quick
     - lane 2 stops 12 words before its header and restarts one word after it, as soon as panel 1 has left
     - the set is held at the header, high-water marks at most 27, panel 1 rejoins a slot later
   * - edge
     - lane 6 stops in mid-slot and restarts in the cycle after panel 3 has left the set
     - drop within 16 cycles of the last word, panel 3 rejoins at the next header
   * - blip
     - soft reset of lane 3 for one cycle
     - panel 1 is out of the set 5 cycles after the reset begins and rejoins at the next header

Each run also requires all four panels in the mask and no overflow flag at the end.
