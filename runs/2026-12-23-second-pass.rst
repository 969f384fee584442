Second full pass
================

Both levels were built again from a clean checkout of main into an empty
build folder (/work/release, build linked to a cache folder), with the
make targets of ``make signoff`` run as separate invocations so that the
partition's sign-off could run beside the top's flow: ``make gds-chan
views-chan NUM_CORES=8``, then ``make signoff-chan`` beside ``make gds-rx
NUM_CORES=8``, then ``make signoff-rx``, then ``make -k checks
check-scan-enable-fails scan-sim reset-sim``. A stage whose inputs had not
changed in content was not run again when the checkout moved to a later
commit.

Partition global route
----------------------

Three trials of the partition stopped at global route with overflow, all in
its north-west corner, where chan_est meets the cfg_ and wgt_est_ pins:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers after the tree (func, shift)
     - global route
   * - 1
     - one tie cell a load (4,960 ties), hold margin 15 ps, port hold margin 40 ps on every port
     - 6,266, 1,143
     - 504 overflow, 26.6% of the resources
   * - 2
     - tie nets split into groups of eight (2,605 ties), hold margin 12 ps
     - 4,617, 1,128
     - 148 overflow, 26.1%
   * - 3
     - port hold margin on the inputs from the top alone, 100 rip-up rounds
     - 4,196, 1,365
     - 190 overflow, 26.0%
   * - 4
     - hold repaired with the kit's delay cells (HB1xp67 to HB4xp67)
     - see below
     - no overflow, 24.35%

In the third trial the corner (20 x 24 um) held 1,484 hold buffers against
907 in the partition of the first pass. The platform's list of unused cells
bars the delay cells with every other ``*xp*`` cell; they are freed for the
hold repair alone.

After that the partition routed with no violation in five rounds and the flow
reported +25.4 ps of setup slack. Hold repair after the tree found 2,646
endpoints; shift-mode repair added 547 cells and global-route repair 357.

Partition sign-off
------------------

``signoff run signoff/gf_chan.toml -D flow=build/flow --record``: SIGNOFF
FAIL, 24 checks pass. Its own lines for the misses::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 16 pins over; worst u_lanes/u_lane1/u_clock_mux/_2_/A 0.414 ns (at most 0.32)
  OPEN  slack        41 of 42 items passed
        fail hold/shift/FF: -0.001216 ns (at least 0), cfg_data[10] to cfg_data_q[10]$_SDFF_PN0_/D; 1 of 16198 endpoints miss
  FAIL  rtl          5 of 6 items passed
        fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
  PASS  ir           (0.118% VDD, 0.130% VSS at 11.03 mW)
  PASS  gatesim      16 of 16 items passed

The slew misses are the scan_mode net: the flow's constraints held scan_mode
by case analysis, so neither port buffering nor repair touched it. The flow
now leaves it free, as at the top, and the design description now calls
rst_n asynchronous (55832de); with that description the rtl check passes on
the same layout (5 of 5). Setup at SS is +24.5 ps; the tie nets of the first
pass are gone (largest tie fanout eight).

Top
---

The top was placed against the partition's views of this pass: 42,387
cells, 53% after routing, no global-route overflow (9.8% of the resources),
routed clean in five rounds. The tree step repaired hold with 1,495 cells
(5,256 with buffers alone in a trial), the crossing repair one corner at a
time found 3 to add, and the shift balance placed seven HB4xp67 cells that
took the cfg tree from 521.5 to 1,009.8 ps against the core tree's 1,011.0
ps in shift at SS.

``signoff run signoff/gf_rx.toml -D flow=build/flow -D chan_flow=build/flow
--record``: SIGNOFF FAIL. Macros, lvs and drc pass on the layout and fail
only on their stale pending rows from the first pass (removed); placement,
grid, routing, corners, sdc, constrained, exceptions, bench, coverage and
mutants pass. The misses::

  OPEN  slack        fail setup/func/SS: -0.05117 ns, u_detect/u_corr_store/select_q[5] to g_macro[1].u_sram/u_macro/wd_in[63]; 33 of 14582 endpoints
                     fail hold/func/FF and hold/shift/FF: -0.004584 ns, u_combine/u_sum/word_address[5] to u_combine/u_even/fetch_address_q[5]; 1 endpoint
  OPEN  electrical   fail slew/func/SS: 15 pins over; worst u_combine/u_even/u_gate/u_icg/CLK 0.5283 ns
  OPEN  clocks       fail slew/func/TT: 110.55 ps (at most 60), u_detect/u_corr_store/data_q[66]/CLK; 9 of 6428 pins
                     fail port_skew/func/SS/core_clk: 0.10942 ns (at most 0.04521), u_combine/u_even/add_old_q[73]/CLK
  FAIL  parasitics   6 of 44195 loaded nets have no or partial parasitics: u_clocks/u_cfg_clock_mux/shift_balance12438 ...
  ERROR rtl, structure, crossings, equiv, power; OPEN ir, gatesim:
        yosys: Cannot add cell `\u_clocks/u_cfg_clock_mux/shift_balance12438' because a signal with the same name was already created

The last group is one fault of the flow: the shift balance gave its delay
cells and their nets the same names. It is fixed in 79d2d76. To read the
rest of the run, the seven nets were renamed in a copy of 6_final.odb
(``$net rename`` on each net named u_clocks/u_cfg_clock_mux/shift_balance<n>,
nothing else changed) and ``signoff run ... --only
rtl,structure,crossings,equiv,power,ir,gatesim,parasitics`` ran on it
without --record: rtl, structure, crossings, equiv, power, parasitics and
ir pass (static drop 1.54% on VDD and 1.58% on VSS at 122.65 mW, against
6.88% and 3.80% with the first pass's grid); gatesim passes the 8 runs from the all-zero state and fails the 8 from
seed 2, all at time 0::

  [0] %Error: corr_bank.sv:322: Assertion failed in gf_rx_tb.dut.u_u_chan3.u_corr_bank:
      corr_bank: hypothesis 2 sent at step 14 from panel 1

The assertion sees random register state on a clock edge before the first
reset, so the partition's asynchronous reset entry did not cure this miss.

Own checks
----------

``make -k checks check-scan-enable-fails`` on the routed levels (paths given
absolute, so that make does not rebuild them), ``make scan-sim reset-sim``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - flat timing
     - func slow core_clk setup -404.8 ps (38 endpoints, the partitions' scan_in paths, up to 1 ns of HB4 hold cells from the partition's shift repair before the first chain flop), hold -15.7 ps; func fast hold -24.1 ps (127); shift hold -252.2 ps slow (524), -173.7 ps fast (642); 2,963 top drivers without parasitics
     - miss
   * - Gray buses
     - at most 189.8 ps, spread at most 70.0 ps in all four partitions
     - met
   * - clock tree
     - core_clk 1,013.7 ps, skew 235.9 ps; cfg_clk 936.7 ps, skew 24.0 ps; lanes 155.4 to 158.0 ps, skew at most 7.9 ps
     - miss on core_clk and cfg_clk
   * - utilization
     - 58.4% and 52.0%
     - met
   * - SLVT share
     - gf_chan 23.0% of 59,741, gf_rx 13.9% of 42,387, chip 21.6%
     - met
   * - lane latency
     - 21.59 core cycles
     - met
   * - scan enable
     - 466 flops behind the shift exceptions, all scan flops with SE on scan_en; the failing case fails
     - met
   * - scan shift
     - 4 partition chains and 19 top chains shift end to end (the top's netlist from the renamed copy)
     - met
   * - reset
     - RESET PASS on the RTL and the routed netlists, divider preset
     - met with the preset
