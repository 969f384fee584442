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
