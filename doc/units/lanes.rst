Lane stop, restart and rejoin
=============================

A lane that stops, is soft-reset or overflows leaves the active set, is reset on its own clock and rejoins at a later slot header, while the other lanes of its panel and the other panels go on. The protocol runs between three parties: the lane domain (lane_rx on the lane clock), the core side of the partition (lane_rx synchronizers, lane_monitor and deskew) and the lockstep in the top. Their registers and cycle rules are specified in the lane receiver and lockstep chapters. This chapter gives the protocol as a whole, the rules that make it safe, the model checks behind them and the test plan.

Messages
--------

Every message between the lane domain and the core crosses in sync_2ff. The rx_ bus between a partition and the lockstep is registered at both ends.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - carried by
     - meaning
   * - word written
     - lane, core
     - Gray write pointer
     - the buffer entry below the pointer holds a word written since the last lane reset
   * - word freed
     - core, lane
     - Gray read pointer
     - the entry below the pointer may be written again
   * - alive
     - lane, core
     - release of the toggle reset synchronizer
     - the toggle flop has been reset on a lane edge, so its value is known
   * - clock present
     - lane, core
     - toggle, one change per lane edge
     - the lane clock runs; lane_monitor declares it stopped after 12 cycles without a change
   * - overflow
     - lane, core
     - overflow flag
     - a word was dropped because the buffer was full
   * - hold
     - core, lane
     - lane_hold, asynchronous input of the lane reset synchronizer
     - the core read side of the lane is held; reset the lane
   * - hold acknowledge
     - lane, core
     - reset synchronizer released by lane_hold
     - two lane edges have passed with the hold asserted, so the lane pointers are 0
   * - state, positions, header
     - partition, lockstep
     - rx_state, rx_avail, rx_hdr, rx_slot
     - as in the lockstep chapter
   * - pop, skip
     - lockstep, partition
     - rx_pop, rx_skip
     - as in the lockstep chapter

Sequence
--------

A stop, a soft reset or an overflow of one lane runs through these steps. Cycles are core cycles from the one in which the lane control sees the cause.

#. Cycle 0: the lane leaves RUN for DRAIN and the partition for DOWN at the end of the cycle. A command arriving in this cycle or in the next two is dropped.
#. Cycle 1: the lockstep no longer pops the partition and clears its mask bit at the end of the cycle. The lane goes to HOLD at the same edge, and lane_hold resets the lane domain asynchronously.
#. End of cycle 2: the core clears its write pointer synchronizer, read pointer, scan and counts. A pointer therefore changes by more than one bit only while the synchronizer that samples it is cleared.
#. The other lane of the panel keeps running and discards one word a cycle, headers included, so its buffer never fills however long the stop lasts.
#. The hold ends when the acknowledge is seen, the monitor reports the clock running and the soft reset bit is 0. The lane leaves reset two lane edges later with both pointers at 0.
#. With both lanes in RUN the partition is in RESYNC. Each lane discards positions up to its next header. A lane at a header waits at most LANE_WAIT (14 cycles) for the other lane, then discards its header. Two headers of different slots discard the older one.
#. Two headers of the same slot put the partition in PENDING. The lockstep joins it at the header that the active set reaches with that slot, holding the set there for at most 16 cycles while a partition is in RESYNC, or skips it.

Rules the protocol depends on
-----------------------------

Each rule below closes a failure that one of the models showed when the rule was left out.

- The lane reset is asserted only after the partition has left ACTIVE, and the core read side is cleared while the lane is held. Otherwise stale words are paired with live ones (review finding R4).
- The hold ends on the acknowledge, not after a fixed time. Otherwise a lane whose clock is slow or restarting may not have reset its pointers when the core clears its synchronizer, and an old write pointer reaches the core.
- The toggle flop is reset by rst_n alone through its own synchronizer, and its core synchronizer is held clear until the alive message arrives. Otherwise a lane that is held in reset never toggles and never rejoins (R3), and a lane clock absent at reset release leaves an unknown value in the core.
- A partition that leaves ACTIVE or PENDING ignores rx_pop and rx_skip for the cycle it leaves and the two after, which covers every command in flight. Otherwise a late pop can be taken as a join.
- A DOWN partition discards both lanes on its own (R8). Otherwise the running lane fills while its partner is stopped.
- A stop is acted on in the cycle the monitor reports it, even if the clock runs again at once. The lane control samples the monitor every cycle, so a restart cannot hide a stop whose words were lost.

A lane clock may stop at any time. The monitor counts core cycles between changes of the synchronized toggle, so a stop of G core cycles between two rising edges of the lane clock is seen as floor(G) or ceil(G) cycles: one longer than the monitor's 12 cycles (about 8.5 lane words) is always detected, one of 11 to 12 cycles may be, and one of 11 cycles or less never is. A lane must therefore deliver every word while its clock runs and may lose words only in a stop longer than 12 cycles. A stop that loses words and is not detected leaves that lane one or more words behind its partner, and positions are paired wrongly until the next header, where the partition finds the lanes misaligned and resynchronizes. In the unit testbench a stop of 7 words that the monitor did not see gave wrongly paired positions up to the next header. The top-level testbench keeps to this rule: its short clock gaps lose no words.

Latency
-------

The count starts at the lane clock edge that takes the word from the pins and writes it, and the requirement of 24 cycles applies to the earliest lane at 8 words of skew.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - write pointer into the first synchronizer stage, one more when that stage resolves late
     - 2
   * - second synchronizer stage
     - 1
   * - scan and count registers
     - 1
   * - rx_avail register
     - 1
   * - lockstep rx_pop register
     - 1
   * - rx_pop entry register
     - 1
   * - buffer read into ``pos_``
     - 1
   * - demap and correlator input registers
     - 2
   * - latest lane
     - 10
   * - earliest lane waits 8 words of 1.28 ns
     - 11.3
   * - total
     - 21.3

The first positions after a slot header can come up to 1.6 cycles later, because the lockstep counts the header pop as in flight for two cycles, which gives 22.9 cycles and 1.1 cycles of margin. The unit testbench measures at most 21.3 cycles from the earliest lane's word to the correlator input.

Model checks
------------

``make model`` builds each model with rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it on three threads. It fails unless the verifier reports no error. Fields that carry no information in a state (buffer entries already read, the word at the pins of a stopped lane, empty command slots) are undefined, so states that differ only there are one state. ``make model-broken`` applies each edit in model/broken.txt to a copy of its model and fails unless the verifier reports the expected error.

lane_protocol.m is the message model. Every message is a separate event that may be delayed for any time, so it covers every interleaving of the lane clocks, the synchronizers, the partition and the lockstep. Panel 0 has two lanes with 2-entry buffers, panel 1 is a partition whose two lanes are aligned, and the lockstep has up to two commands in flight to each partition. Slots are a header and two positions, with three slot numbers, and lanes are skewed by up to one word. A message that a state does not expect is an error.

read_pipeline.m follows deskew.sv and lockstep.sv cycle by cycle: the write pointer synchronizer with a first stage that may resolve a cycle late, the scan, the lane control and monitor, the partition states, the rx_ registers, the lockstep with its pops in flight, the pop entry register and the buffer read. Lane words arrive at most two in three cycles with one word of skew, slots are a header and 15 positions, and the buffers hold 14 words. The waits are scaled with the skew: the skew of one word spans at most 2 cycles, and each wait is that plus the RTL's own margin over 12 cycles (LANE_WAIT 4, hold 6, pending limit 14, gathering 6, monitor 4 cycles). Lane 1 follows either panel 1 (skew inside panel 0) or lane 0 (panel 0 skewed against panel 1), both in one run.

.. list-table::
   :header-rows: 1

   * - check
     - lane_protocol
     - read_pipeline
   * - no word read that was not written since the last reset, no read of an unknown pointer or toggle
     - yes
     - yes
   * - no pointer jump reaches the other side
     - yes
     - yes
   * - both lanes of a popped position hold the same word, panels popped together hold the same position
     - yes
     - yes
   * - no pop to a partition without a position or header ready, no unexpected skip or join
     - yes
     - yes
   * - no buffer overflow
     - no (a word waits at the pins while its buffer is full)
     - yes
   * - a wait at a header never ends while the awaited header can still come within the skew
     - taken as given
     - yes
   * - panel 0 rejoins
     - from every state it can rejoin (liveness)
     - before lane 0 has received 3 headers since leaving reset

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (3 threads)
   * - lane_protocol
     - 2,217,877
     - 27,692,368
     - 97 s
   * - read_pipeline
     - 3,863,543
     - 8,895,466
     - 121 s

What the models leave out:

- Faults are injected on lane 0 only. Lane 1 has no faults of its own, which covers every collision between a fault and the other lane, but not two lanes failing at once. In read_pipeline a fault starts only while panel 0 is in the set, one episode at a time.
- lane_protocol never overflows a buffer, since a word waits at the pins while its buffer is full, and it takes the lengths of the waits as given: a wait may end only once the awaited header cannot come. read_pipeline checks those lengths.
- In read_pipeline a stopped clock stays stopped for at least 16 cycles, the time the other lanes need to drain what piled up while the stop was being detected. At the model's scale a quicker restart followed by a hold at the next header overflows a buffer. At full scale the unit testbench run ``quick`` restarts at once and stays at 22 of 32 entries.
- With one word of skew a partition that is early never waits in PENDING, so read_pipeline does not reach the pending limit. The unit testbench run ``soft`` has a panel about 4 words early.
- Short slots exaggerate the backlog a lane builds while it waits at a header. read_pipeline needs slots of 16 words so that a backlog from one slot is gone before the next header, as it is at the real slot length.

The smallest values that read_pipeline accepts, with everything else as above, show the margins of the RTL's waits.

.. list-table::
   :header-rows: 1

   * - setting
     - in the model
     - smallest accepted
     - RTL value
     - RTL margin over the skew of 11.3 cycles
   * - LANE_WAIT
     - 4
     - 4 (2 over the skew)
     - 14
     - 2.7
   * - hold at a header
     - 6
     - 5 (3 over the skew)
     - 16
     - 4.7
   * - gathering
     - 6
     - 3 (1 over the skew)
     - 16
     - 4.7
   * - buffer depth
     - 14
     - 13
     - 32
     - see the lane receiver chapter

Broken variants
---------------

Each variant in model/broken.txt is one edit, and each is caught.

.. list-table::
   :header-rows: 1

   * - model
     - edit
     - error reported
   * - lane_protocol
     - the toggle flop is held in reset with the lane (R3)
     - liveness: panel 0 can no longer rejoin
   * - lane_protocol
     - a stop or soft reset resets the lane without holding the read side (R4)
     - the core sees more words than the buffer holds
   * - lane_protocol
     - the hold ends without the acknowledge
     - a write pointer from before the lane reset reaches the core
   * - lane_protocol
     - commands in flight to a partition that left are executed
     - a command reaches a partition in DOWN or RESYNC
   * - read_pipeline
     - a DOWN partition does not discard its running lane (R8)
     - buffer overflow
   * - read_pipeline
     - one pop in flight is counted instead of two
     - a pop finds neither a position nor a header
   * - read_pipeline
     - hold of 4 cycles
     - the hold ends before a restarting panel reaches its header
   * - read_pipeline
     - LANE_WAIT of 3 cycles
     - a lane gives up a header that its partner will present

Test plan
---------

Every counterexample met while the models were built, and every broken variant, is a case of the unit testbench (``tests/units/lanes/run.sh``, four panels of ``lanes`` with ``lockstep``). Every run checks that both lanes of each position carry the same word, that all panels presenting a position present the same one, that each panel sees consecutive words from the header at which it joined, and that all four panels are in the set with no overflow flag at the end.

.. list-table::
   :header-rows: 1

   * - run
     - scenario
     - expected
     - from
   * - reset
     - lane 7 has no clock at rst_n release (Icarus, four-state)
     - no core control output unknown in or after reset
     - read of an unknown toggle
   * - absent
     - lane 7 has no clock at rst_n release and starts in slot 1
     - stopped flag until then, panel 3 joins at the next header
     - R3 variant
   * - stop
     - lane 2 stops in mid-slot with pops in flight and restarts in the same slot
     - panel 1 leaves within 16 cycles of the last word and rejoins at the next header
     - commands in flight to a partition that left
   * - soft
     - soft reset of lane 0 for 60 cycles and of lane 5 for 3 cycles in mid-traffic
     - each panel rejoins at the next header
     - R4 variant
   * - blip
     - soft reset of lane 3 for one cycle
     - panel 1 leaves the set and rejoins at the next header
     - hold ended without the acknowledge
   * - edge
     - lane 6 stops in mid-slot and restarts in the cycle after panel 3 has left the set
     - the lane is reset although its clock is back, panel 3 rejoins at the next header
     - stop hidden by a quick restart
   * - r8
     - lane 4 stops past the next header and restarts a slot later
     - rejoin at the header after the restart, no overflow
     - R8 variant
   * - r12
     - the late panel (7 words behind the others) stops and restarts
     - the set is held at the header and the panel rejoins there
     - hold too short
   * - r13
     - lane 0 restarts just after its own header, so lane 1 waits at that header alone
     - lane 1 gives up its wait, both rejoin a slot later, no overflow
     - LANE_WAIT too short
   * - quick
     - lane 2 stops 12 words before its header and restarts just after it, as soon as panel 1 has left
     - the set is held at the header after the stall of the stop, every buffer stays at 27 or below, panel 1 rejoins a slot later
     - overflow after a stop and a hold
   * - steady
     - all lanes running, then the stream ends in mid-slot
     - every position popped, latency, high-water marks at most 27
     - pop count in flight

At full speed the lane clock resets the pointers within one core cycle of the hold, so run ``blip`` passes even when the hold ends without the acknowledge; only lane_protocol, where the lane clock may be arbitrarily slow, catches that fault. Each of ``blip``, ``edge`` and ``quick`` was seen to fail on the RTL with a fault of its own: the soft reset ignored by the lane control, a monitor that takes 15 cycles, and a hold of one cycle.
