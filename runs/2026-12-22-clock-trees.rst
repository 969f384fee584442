Clock trees of the first full pass
==================================

The partition was taken from placement to GDS with ``make final-chan
FLOW_DIR=build/pass1/flow NUM_CORES=8`` and the top with ``make final-rx``,
both with the tree builder's defaults apart from a BUFx12 buffer list, clock
wires estimated on M5 (flow/set_rc.tcl) and the settings below. The
latencies are slow-corner figures with parasitics estimated from placement,
read by register group after the tree.

Partition
---------

The first tree repaired hold at a 20 ps margin and was stopped after 6,000
buffers with 7,743 endpoints still failing. Counted on the built tree, 7,019
of them were scan-in paths and 99 came from input ports::

  hold margin 0:  862 endpoints, SI 764, from ports 99
  hold margin 5:  1248 endpoints, SI 1140, from ports 99
  hold margin 20: 7743 endpoints, SI 7019, from ports 99

The tree itself spreads 63 ps over the core registers, because the builder
balances every gated branch to the deepest one, the correlator bank's
second-level gates, with chains of up to ten delay buffers:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - latency
   * - core registers, ungated
     - 679
     - 497 to 515 ps
   * - correlator bank, first-level gate
     - 1,256
     - 464 to 489 ps
   * - best-energy ring, second-level gate
     - 1,536
     - 473 to 503 ps
   * - weighting gate
     - 812
     - 484 to 506 ps
   * - channel estimate entry gates (16)
     - 64 each
     - 497 to 527 ps
   * - lane clocks
     - 1,087 each
     - 155 to 162 ps

With a 5 ps hold margin the repair took 3.3 minutes and 2,525 buffers, and
the routed partition met setup by 15.8 ps in the flow's own report, with no
routing violation. Sign-off's first run on it (runs/signoff.csv, partition
row) failed gate simulation, hold and slew; the second pass
(build/pass2/flow) answers each: the bench asserts the resets before the
first clock edge, hold in mode shift is repaired after the tree, slews get a
20% margin at global route and the hold margin is 10 ps.

The builder's option -balance_levels changed nothing, and
-no_insertion_delay spread the core registers from 102 to 583 ps.

Top
---

With the partition views' clock tree of up to 532 ps, the builder balanced
the top's registers to the partitions' internal registers and put them at
873 to 919 ps, with the partition clock pins at 288 to 315 ps (a long wire
from the west core_clk port and its repeaters). cfg_clk, divided by a
register on the core tree, came 410 ps after the core registers. The
divider register now takes its clock from the core clock mux ahead of the
register tree, which leaves cfg_clk about 100 ps after core_clk:

.. list-table::
   :header-rows: 1

   * - group
     - default tree
     - divider on the mux output
   * - core registers
     - 873 to 919 ps
     - 834 to 860 ps
   * - cfg_clk registers
     - 1,346 to 1,381 ps
     - 953 to 975 ps
   * - correlation SRAM clock pins
     - 944 to 972 ps
     - 902 to 934 ps
   * - partition clock pins
     - 288 to 315 ps
     - 284 to 298 ps

Both levels miss the insertion targets by far (core_clk 595 ps through the
hierarchy): the partition's own tree is about 500 ps, and the top adds about
300 ps before the partition pins. Meeting them needs a shallower partition
tree (the two-level gates of the correlator bank set its depth) and a
trunk that feeds the partition pins from the middle of the partition row.
Not done in this pass.

The top's global route then overflowed (10,758 in all, most on M2 and M3),
nearly all of it in the 1 um between the die's south edge and the partition
row, where the lane ports' input buffers and their wires had no room. The
partitions now stand 6 um above the core's south edge, and the floorplan
check holds that strip.
