Vt recovery
===========

Synthesis maps both levels onto LVT, RVT and SLVT cells and picks SLVT wherever it is fastest, whether or not the path needs it. Its netlist of the partition is 48% SLVT, and the placed partition holds 47.1% against a limit of 25%. scripts/eco_vt.tcl swaps SLVT cells back to their LVT or RVT twins in order of setup slack until the share is at a target, without letting any path's setup slack fall below a margin or any hold slack below zero. The flavors share one footprint and one pin layout, so a swap (``dbInst swapMaster``) moves no cell and changes no wire.

Method
------

The script reads the database with the slow and fast Liberty of the level, the level's functional constraints and either placement-estimated or extracted parasitics. It sets ``::clock_tree_built`` when the database holds the tree's buffers (``clkbuf_*``), so that clocks are propagated and the port budgets follow the tree, as in the level's clock step. The flow's own settings apply, so scan_en is left free as in the flow's repair.

The share is counted over logic cells. Ties, taps, fillers and decaps are left out, and an SLVT cell is one whose master ends in ``_SL``. The project's SLVT check counts the ties as well, so it reads about one point lower on the partition.

A cell is a candidate when it is SLVT, has an LVT twin and is not dont_touch. Cells on a functional clock path and every cell in the combinational fan-in of a register clock pin are left alone, test-mode clock muxes and clock-gate enables included, because a slower cell there moves the skew that the tree was built for.

The candidates are taken in batches, each batch holding those whose worst output slack lies above a threshold. Cells with no constrained path go first. The threshold then starts at the best remaining slack rounded down to the bin width and falls by one bin a batch, down to the margin. A cell with a slack of VT_RVT_SLACK or more goes to RVT, any other to LVT. A batch stops early when the target is reached, so the cells with the most slack are swapped first.

After each batch the timing is updated incrementally and every endpoint is compared with its floor: the setup margin, or its slack before the run where that was lower, and zero for hold, or its slack before the run where that was negative. For an endpoint below its floor, the batch's cells on its worst path step back one flavor at a time (RVT to LVT to SLVT), the slowest cell first, until the path is clear. A slower slew or a changed pin load can also reach a path from a cell beside it. When the path holds no batch cell any more, every batch cell on the endpoint's fan-in cone and on the nets of that cone goes back to SLVT. If even that does not clear it, the whole batch is undone. Cells that end a batch as SLVT are not tried again.

A swap drops the estimated parasitics of the nets into the cell. The script estimates those nets again right after each swap, before the next timing query. Without that, a stress run read lane0_rclk 112 ps better than a fresh session on its own output did. Extracted parasitics survive a swap.

The run ends with the share, setup and hold WNS and TNS of each clock, the count of setup endpoints under 100 ps, the leakage at the slow corner and the slew and capacitance violations, before and after. The database is written even when the target is missed, and a session of its own then fails.

Settings
--------

``make eco-vt`` runs the script in a session with the level's flow settings. The report is written next to the output database (OUTPUT.log).

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - VT_LEVEL
     - gf_chan
     - level whose flow settings, Liberty and constraints are used
   * - VT_INPUT
     - (required)
     - database to read (placed, after the clock tree, or routed)
   * - VT_OUTPUT
     - (required)
     - database to write
   * - VT_SPEF
     - none
     - extracted parasitics, one file for both corners or two (slow, fast); without it the placement is estimated
   * - VT_MARGIN
     - 10
     - setup margin in ps
   * - VT_TARGET
     - 24
     - SLVT share to reach, in percent
   * - VT_RVT_SLACK
     - 200
     - slack in ps from which a cell goes to RVT rather than LVT
   * - VT_BIN
     - 50
     - width of a slack bin in ps
   * - VT_CLOCK_TREE
     - from the database
     - 1 or 0 to override the test for a built tree

The script can also be sourced from a flow step that already holds the design, such as the level's clock step. It then reads nothing and writes nothing.

Margin
------

The 10 ps setup margin is kept on every path that the swaps reach, against the change from estimated to extracted parasitics and from the tree's estimate to the routed clock. It binds only near-critical paths. At the 24% target on the partition, no swapped cell had less than 300 ps of slack at placement, 250 ps after the tree or 200 ps after routing, so the margin did not come into play there. Hold is held at zero, or at its own slack where that was already negative, since the flow's hold repair after global routing uses its own margin.

Results on the placed database
------------------------------

The partition's placement, with estimated parasitics and ideal clocks, was run on 2 threads. The session took 107 s and 1.3 GB, 101 s of it inside the script.

.. list-table::
   :header-rows: 1

   * - gf_chan placed
     - before
     - after
   * - SLVT cells (of 52,394)
     - 24,682 (47.1%)
     - 12,574 (24.0%)
   * - swapped
     -
     - 12,108 to RVT, none kept back, 44 on clock paths left alone
   * - lowest slack bin reached
     -
     - 300 ps
   * - core_clk setup WNS, TNS
     - 35.1 ps, 0
     - 35.1 ps, 0
   * - lane0_rclk, lane1_rclk setup WNS
     - 282.7 ps, 265.3 ps
     - 221.7 ps, 215.0 ps
   * - hold WNS (core_clk, lanes)
     - -0.4 ps (TNS -1.5), 16.0 ps
     - -0.4 ps (TNS -1.5), 15.8 ps
   * - setup endpoints under 100 ps
     - 3
     - 3
   * - leakage, slow corner
     - 1.774 mW
     - 1.025 mW
   * - slew violations
     - 18
     - 18

A fresh session on the output gave the same figures. The top's placement holds 15.1% SLVT cells (5,652 of 37,484), so the script swaps nothing there (43 s). Asked for 10%, it swapped 1,904 cells to RVT and kept 14 in 63 s. As a stress case, a run to 0% on the placed partition swapped all but the 44 clock-path cells with core_clk still at 12.2 ps, and a run with a 250 ps margin needed four mending rounds in its last bin and took 419 s.

Stage
-----

The swap can be made after the clock tree, inside the flow before routing, or on the routed database with its SPEF. Both were run on one routed build of the partition, and the tree-stage swaps were also applied to the routed database, where the wires are the same because no cell moves.

.. list-table::
   :header-rows: 1

   * - gf_chan, 24% target
     - after the tree
     - routed
     - tree-stage swaps on the routed database
   * - SLVT cells, before and after
     - 44.2%, 24.0%
     - 44.2%, 24.0%
     - 24.0%
   * - swapped
     - 11,424 to RVT
     - 11,408 to RVT, 7 kept
     - 11,424
   * - core_clk setup WNS, before and after
     - 0.6 ps, 2.4 ps
     - 14.8 ps, 14.8 ps
     - 14.8 ps
   * - core_clk hold WNS and TNS after
     - 4.1 ps, 0
     - -4.4 ps, -22.3 ps (as before)
     - -4.4 ps, -23.3 ps
   * - setup endpoints under 100 ps
     - 92, 92
     - 51, 51
     - 51
   * - leakage, slow corner
     - 1.835 mW, 1.120 mW
     - 1.835 mW, 1.124 mW
     - 1.120 mW
   * - run time, memory
     - 186 s, 1.6 GB (127 s as part of the clock step)
     - 205 s, 2.1 GB
     -

At the 24% target the tree-stage choice holds on the routed database, with setup unchanged and hold TNS 1 ps worse, which the hold repair after global routing takes up. In the stress run to 0%, the tree-stage swaps left core_clk at 8.9 ps on the routed database, where the routed run kept 11.4 ps, and hold TNS went to -24.4 ps.

The swap belongs in the flow after the clock tree's repair. Routing and the repairs after global routing then see the final cells, and the routed database, the netlist, the GDS and the partition's views come out of the flow as they are. The routed mode is for a database that is already frozen. It then needs a new GDS, netlist and timing views, and its own sign-off configuration. The routed SPEF stays valid, since it holds no pin capacitance.

Limits
------

- Only the functional constraints are timed. The shift mode is not, although slower data cells can only add to its hold slack.
- Slew and capacitance are reported but not held. Their counts did not rise in any run.
- The tree builder's dummy loads, the clock muxes and the clock-gate enables that are SLVT stay so (347 cells after the tree, 0.6% of the partition).
- The later repairs of the flow may swap a cell back to SLVT on a failing path. The routed build changed one cell's flavor after global routing.
- Leakage is given at the slow corner to compare runs. Sign-off's power figure is at the typical corner.
