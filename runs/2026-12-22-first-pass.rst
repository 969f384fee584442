First full pass
===============

Both levels were taken from RTL to GDS, the partition twice. The partition
ran with ``make final-chan gds-chan views-chan`` in build/pass1/flow and
again, after the fixes below, in build/pass2/flow (both at NUM_CORES 6 to
8). The top ran with ``make final-rx gds-rx`` in build/pass1/flow against
the partition views of the first pass, and its placement at the corrected
views was first checked in build/pass1rx/flow. Sign-off ran as ``signoff run
signoff/gf_chan.toml -D flow=build/pass2/flow --record``.

Top at placement
----------------

The top's -75.2 ps at placement came from stale partition views: the flow
read the views of build/flow while the run was in build/lead/flow, and those
views were written before the partition's reset entry register. The flow now
passes the views of its own folder. Placed again with the current views, the
top reads::

  wns core_clk         47.6 ps
  wns cfg_clk         358.5 ps
  wns lane5_rclk      135.3 ps   (worst lane)

Partition
---------

.. list-table::
   :header-rows: 1

   * - item
     - pass 1
     - pass 2
   * - flow's final setup slack
     - +15.8 ps
     - +15.1 ps
   * - routing violations
     - 0
     - 0
   * - SLVT cells
     - 44.2% after the tree
     - 24.0% after global route
   * - sign-off gatesim
     - 0 of 16 runs (the admission order assertion at the first edge)
     - 16 of 16
   * - sign-off hold, worst
     - -222.7 ps (shift, SS), 130 to 244 endpoints a corner
     - -40.3 ps (shift, FF), 24 endpoints
   * - sign-off hold, func
     - -4.4 ps (FF), 15 endpoints
     - -15.5 ps (FF), 2 endpoints
   * - sign-off slew over 0.32 ns
     - 37 pins at SS
     - 37 pins at SS
   * - sign-off setup
     - +14.6 ps
     - +14.4 ps
   * - static IR drop
     - 0.23% (1.64 mV) at 11.5 mW
     - 0.23% (1.63 mV) at 11.2 mW

Pass 2 fails only slack (hold) and electrical, both in signoff/pending.
Pass 1 failed gatesim, slack and electrical; every other check passed,
among them drc (the kit's deck on 36 of the die's 153 windows), lvs (by
tracing, since the kit has no LVS deck), routing, ir, power, equiv, rtl,
crossings, clocks, sdc, constrained and exceptions. Its causes and fixes:

- Gate simulation from random state: the bench held rst_n low from time 0,
  so the top's reset synchronizers, which assert on the falling edge, had
  random outputs at the first clock edge, and the admission assertion fired
  on a random corr_valid. The bench now lowers both resets 0.1 ns after
  time 0.
- Hold in mode shift: the crossings into the core domain and the lane
  buffer reads were timed at scan_clk with the lane trees 330 ps ahead of
  the core tree. While scan_en selects SI these D pins capture nothing, and
  the shift constraints now carry hold exceptions for exactly those pins
  with that reason. The scan ports into the core tree (98 endpoints, worst
  -168 ps at the flow's estimate) are repaired in mode shift after the
  tree by scripts/shift_hold.tcl, which took 1,050 buffers.
- Slew: every pin over the limit lies on one net, a TIELO cell in u_weight
  (u_qi of polarization 0) driving 74 XOR inputs, which the resizer does
  not buffer. The 20% slew margin of pass 2 therefore changed nothing. The
  tie has to be split after placement, or the constant removed in
  synthesis. Open.

Top
---

The first global route overflowed in the 1 um strip under the partition
row (runs/2026-12-22-clock-trees.rst); with the partitions 6 um higher it
had no overflow (M2 12.1%, M3 11.1%, M4 13.4% used). The tree put 4,965
hold buffers on the AXI4-Lite paths, whose two-corner view of the divided
cfg_clk was wrong (the fast corner took the slow corner's latency up to the
divider), before the flow left those ports out of hold repair. The flow's
last view of the top after global route: setup +0.3 ps, hold -310 ps on
u_axi_slave/axi_rdata, which one corner at a time should not show.

The routed top had no routing violation, and the flow's final report read
setup +0.3 ps. Sign-off ran as ``signoff run signoff/gf_rx.toml -D
flow=build/pass1/flow -D chan_flow=build/pass2/flow --record``, so the top
built against the first partition views was judged with the second pass of
the partition. Its failures, each in signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - structure
     - constant axi_bresp and axi_rresp, unread axi_*addr[1:0]
     - true of the specification; now listed with reasons, and the check
       passes alone
   * - macros, lvs
     - LEF differs from the one routed against; 8 shorts into u_chan0
     - the partition views of the first pass
   * - electrical
     - 3.46 ns of slew on the scan_clk net at the clock muxes
     - scan_clk has no tree in mode func
   * - clocks
     - 153 ps of clock slew at the divider register (TT)
     - the divider moved onto the mux output net
   * - slack
     - func hold -6.6 ps; shift hold -411 ps, output hold -482 ps
     - the top has no shift-mode exceptions or shift hold repair yet
   * - gatesim
     - corr_bank order assertion at the first edge
     - the partition's synchronous reset entry starts random
   * - ir
     - 6.88% VDD, 3.80% VSS
     - over 2.5% with the 16 um bumps on a 40 um pitch
   * - drc
     - M4.AUX.3, 6 markers at the north-west corner of u_chan0 (deck on
       287 of 1,431 windows)
     - the partition layout of the second pass
   * - levels
     - the partition's run fails
     - gf_chan rows of signoff/pending

Setup met at +17.3 ps, and the workload drew 123.6 mW (runs/signoff.csv).
The other checks passed, among them bench, coverage, mutants, equiv, rtl,
crossings, placement, grid, routing, power, corners, parasitics, sdc,
constrained and exceptions.

Own checks
----------

``make checks`` on the routed top (pass 1) and partition (pass 2):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - flat timing, func slow
     - core_clk setup -44.1 ps (11 endpoints), hold -65.7 ps (140)
     - fail; 3,144 top drivers lack extracted parasitics
   * - flat timing, func fast
     - core_clk hold -47.5 ps (178)
     - fail
   * - flat timing, shift
     - scan_clk hold -411.4 ps (SS), -265.8 ps (FF)
     - fail
   * - Gray pointer buses
     - at most 175.9 ps, spread at most 43.5 ps
     - pass
   * - clock tree
     - core_clk 968 ps insertion, 460 ps skew; cfg_clk 985 ps; lanes 158 to
       164 ps, 5.8 ps skew
     - fail (lanes pass)
   * - utilization
     - 58.5% and 52.0% at the start
     - pass
   * - SLVT share
     - gf_chan 23.0%, gf_rx 13.1%, chip 21.5%
     - pass
   * - lane latency
     - 21.59 core cycles
     - pass
