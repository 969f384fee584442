Top assembly, registers and clocking
====================================

gf_rx instantiates the four partitions, the lockstep, the detect group and the combine group, and adds its own clocking, reset synchronizers, AXI4-Lite slave and register file. The slave runs on cfg_clk. The register file runs on core_clk, is reset by rst_n alone, and sends every write of a partition setting to the four partitions on their ``cfg_`` buses.

Assembly
--------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - reset
   * - u_chan0 to u_chan3
     - gf_chan
     - core_clk port, scan_clk
     - synchronized core reset
   * - u_lockstep
     - lockstep
     - core root
     - synchronized core reset
   * - u_detect
     - detect
     - core root
     - synchronized core reset
   * - u_combine
     - combine
     - core root
     - synchronized core reset
   * - u_clocks
     - clocks
     - core root
     - rst_n, cfg_rst_n
   * - u_axi_slave
     - axi_slave
     - cfg root
     - synchronized cfg reset
   * - u_registers
     - registers
     - core root
     - synchronized core reset

Partition p takes lanes 2p and 2p+1 as its lane0 and lane1, cfg_panel = p, and scan chains 4p to 4p+3 (scan_in[4p+i] to its scan_in[i], its scan_out[i] to scan_out[4p+i]). The partitions get the core_clk port itself, because each has its own scan clock mux. The top's own chains 16 and 17 (core) and 18 (cfg) are stitched at scan insertion, so scan_out[18:16] is 0 in the RTL and scan_in[18:16] is not read.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - net
     - source
     - function
   * - core root
     - u_clocks/u_core_clock_mux, scan_mode ? scan_clk : core_clk
     - clock of every top register
   * - divide_q
     - toggle flop on the core root, held at 0 by the core reset
     - core_clk / 2
   * - cfg root
     - u_clocks/u_cfg_clock_mux, scan_mode ? scan_clk : divide_q
     - cfg_clk of the slave, forwarded unchanged on cfg_clk_o
   * - cfg_phase
     - phase_q, a second toggle flop beside divide_q
     - 1 in the core cycle that begins at a rising edge of cfg_clk
   * - core reset
     - u_clocks/u_core_reset_sync from rst_n
     - top registers and the partitions' rst_n
   * - cfg reset
     - u_clocks/u_cfg_reset_sync from rst_n AND cfg_rst_n
     - the slave

cfg_clk is a generated clock of core_clk, divided by 2, defined on the output of u_cfg_clock_mux. Both roots are balanced, so every path between the domains is timed as a single core cycle and needs no exception. phase_q is kept apart from divide_q so that the clock net drives no logic.

divide_q and phase_q take the synchronized core reset synchronously, like every other top register, so cfg_clk stops low while rst_n is asserted and always restarts in the same phase. The reset is taken after the synchronizer rather than from rst_n, so both flops leave it on one core edge whose timing is checked, and a release of rst_n close to a core_clk edge cannot split them or give cfg_clk a short pulse. Both remain scan flops. The core reset releases on the second core_clk rising edge after rst_n rises, and divide_q rises on the third, which is the first rising edge of cfg_clk. cfg_rst_n alone does not stop the divider.

The cfg reset synchronizer takes rst_n as well as cfg_rst_n, so the slave is in reset whenever the core is. Its assertion needs no clock. After rst_n it releases on the second cfg_clk edge, so the slave takes its synchronous reset on the first two cfg_clk edges, and cfg_phase is first 1 in the core cycle that begins at the first of them, after the slave's request registers have been reset. The slave therefore never presents a request to a register file in reset or out of it before its own reset. In scan mode both synchronizers pass their asynchronous input straight through.

Register transfer
-----------------

A write is issued at the cfg_clk edge that completes the later of its AW and W handshakes. A read is issued at the edge of its AR handshake. The slave then holds the request (wr_valid with wr_addr, wr_data and wr_strb, or rd_valid with rd_addr) for one cfg_clk cycle, which is two core cycles. The register file takes it only in the first of the two, while cfg_phase is 1, so each request is taken exactly once and every path from the cfg domain into the core domain is launched and captured one core cycle apart. The read data register in the core domain changes only at the end of that cycle, which is a falling edge of cfg_clk, so the slave samples it one core cycle later with no race.

.. list-table::
   :header-rows: 1

   * - time
     - write
     - read
   * - cfg_clk edge E0
     - last of AW and W taken, request issued
     - AR taken, request issued
   * - E0 + one core cycle
     - register written, cfg_valid of the partition entry asserted for one core cycle
     - read data sampled from the core registers
   * - E1 (E0 + one cfg_clk cycle)
     - axi_bvalid rises
     - axi_rvalid rises with axi_rdata
   * - E2 at the earliest
     - B handshake
     - R handshake
   * - E3 at the earliest
     - next AW and W taken
     - next AR taken

The slave takes one write and one read at a time, and each channel's ready is low from its handshake until the response has been taken. A burst of writes therefore runs at one every three cfg_clk cycles with bready held high, and reads alike. axi_bresp and axi_rresp are always OKAY. Address bits 1:0 are ignored. The byte strobes select the bytes of the register that are written, and a field that spans two bytes is merged bit by bit.

Ordering outcomes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register issued at the same cfg_clk edge
     - the read returns the value before the write
   * - read issued at a later edge than the write
     - the read returns the new value
   * - read issued at an earlier edge than the write
     - the read returns the old value
   * - axi_bvalid of a write
     - rises one core cycle after the register holds the new value and after the partition entry has been sent, so threshold, repetitions and the partitions' inputs are updated before the response
   * - admitted or dropped pulse in the cycle that STATUS_CLEAR bit 2 is written
     - the counter is cleared and the pulse is counted, so it reads 1
   * - read of a status register
     - returns the partition status, active mask or counters of the core cycle in which the read is sampled

A STATUS_CLEAR write reaches the partitions one core cycle after it is taken, and the clear acts there after the partition's own input and status registers. A LANE_STATUS or HIGH_WATER read issued after the write's response shows the clear only if the partition's ``stat_`` outputs change within five core cycles of cfg_valid at its pins, because such a read is sampled six core cycles after the entry is sent at the earliest.

Register file
-------------

The register map is that of the interface specification. The register file stores only the writable fields, and reads return 0 in every other bit. Writes to read-only and unmapped offsets are answered OKAY and change nothing. ID reads 0x4752_0100. STATUS_CLEAR reads 0. The repetitions output to u_detect is the effective value (1 to 8), while REPETITIONS reads back the value written. The admitted and dropped counters are 16 bits wide and wrap.

Every write to CARRIER, OCCASIONS, SCRAMBLE_h, LANE_RESET or STATUS_CLEAR sends one entry, with the register's value after the write, on the ``cfg_`` bus of all four partitions at once. No other write sends an entry.

.. list-table::
   :header-rows: 1

   * - register written
     - cfg_addr
     - cfg_data of partition p
   * - SCRAMBLE_h
     - h
     - 16:0 ID and SCID
   * - CARRIER
     - 12
     - 8:0 carrier width
   * - OCCASIONS
     - 13
     - 8:0 FIRST, 11:9 WIDTH
   * - LANE_RESET
     - 14
     - 1:0 LANE_RESET bits 2p+1 and 2p after the write, 3:2 zero
   * - STATUS_CLEAR
     - 14
     - 1:0 LANE_RESET bits 2p+1 and 2p unchanged, 2 bit 0 written, 3 bit 1 written

A STATUS_CLEAR write always sends its entry, and a clear bit counts only when byte 0 is strobed. The same holds for bit 2, which clears the counters in the register file.

The status registers are read from the partitions' ``stat_`` buses and u_lockstep's active_mask. Lane k is partition k/2, ``stat_`` index k mod 2. regions_in_use and the admitted and dropped pulses come from u_detect.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset
     - slave
     - register file and partitions
   * - rst_n
     - all transfer state cleared, nothing answered
     - every register, counter and partition copy back to its reset value
   * - cfg_rst_n
     - all transfer state cleared, nothing answered
     - unchanged, and the datapath keeps running

axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid are the slave's registers gated by the synchronized cfg reset, so they fall as soon as either reset is asserted, before the next cfg_clk edge. A transfer in progress is dropped without a response. A write whose AW and W had both been taken before the reset was asserted has already been issued, so the register file still performs it and sends its partition entry, and only its response is lost. A write with one channel taken is not performed. The master is expected to repeat a write that it did not see answered.

After either reset is released, the readies rise at the third rising edge of cfg_clk, and an access presented from the first cycle after the release is taken at the fourth edge and completes normally. After rst_n, the edges are counted from the first edge of cfg_clk, which comes on the third core_clk rising edge after the release.

Verification
------------

The unit testbench (tests/units/top, run by its run.sh from the repository root, or by ``make units-top``, which ``make ci`` runs) builds clocks, axi_slave and registers with Verilator and drives the AXI4-Lite port on the falling edge of cfg_clk. It checks every read against a register model, and every partition entry against the expected address and per-partition data, one entry per mirrored write and none otherwise.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - reset values
     - every offset from 0x000 to past the last SCRAMBLE_h, and 0xFFC
   * - read and write
     - every writable register, with AW leading, W leading and both together, bits outside the fields read 0
   * - strobes
     - each byte of THRESHOLD alone, no strobe, CARRIER and OCCASIONS across bytes, SCID byte, effective repetitions 0 to 15
   * - read-only and unmapped
     - writes ignored and answered OKAY, reads 0, low address bits ignored
   * - partition entries
     - each LANE_RESET bit reaches its partition and lane, STATUS_CLEAR bits 0 and 1 as data bits 2 and 3, entry sent before the response
   * - status and counters
     - LANE_STATUS, HIGH_WATER_LO and HI with its own value in each lane's field, REGIONS, counters with clear, strobe and wrap, a pulse in the cycle of a clear
   * - read and write together
     - same edge returns the old value, one edge later the new, one edge earlier the old, at THRESHOLD and CARRIER
   * - cfg_rst_n alone
     - pending write response, address without data, pending read response, handshake outputs low at once, counters running, registers kept, write in the first cycle after release taken at the fourth edge
   * - rst_n
     - in mid-write, handshake outputs low, cfg_clk low from the first core edge, all registers reset, read and write in the first cycle after release, first cfg_clk edge on the third core edge after release
   * - phase
     - cfg_phase equals cfg_clk in every core cycle after reset

The run ends with TB PASS after 982 checks. Each of the following faults, put into a copy of the RTL, makes it fail: inverted phase, requests taken in both core cycles, read sampled a cycle late, ungated ready or bvalid, response issued with the request, swapped clear bits, wrong lane pair, clear winning over a pulse, strobes ignored, wrong CARRIER reset value, cfg reset without cfg_rst_n, divider held in reset, divider running through rst_n, an unmapped offset aliased, no entry for STATUS_CLEAR, and panel p's second lane's high-water mark read into its first lane's field (tests/cases/high_water_lane.sed: 12 errors).
