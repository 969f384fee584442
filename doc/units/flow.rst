Constraints and flow
====================

Both levels are built by OpenROAD-flow-scripts on the asap7 platform, driven
from the repository's Makefile (mk/flow.mk). Each level has its settings in
flow/LEVEL/config.mk and its own floorplan, power grid and clock scripts
beside them. The partition is built first. Its placed database gives the
abstract and the timing views (one session a corner), with which the top is
synthesised, floorplanned and placed. Each view session builds a clock tree
of the flow's kind on the placed partition before it writes the view, since
the unbuffered clock nets would otherwise put about 800 ps of clock tree
delay on a lane clock into the view.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - source
     - setup uncertainty (ps)
     - mode
   * - core_clk
     - 904.2
     - port core_clk
     - 30
     - func
   * - cfg_clk
     - 1,808.4
     - divide-by-2 of core_clk, at the output of the cfg clock mux
     - 30
     - func
   * - cfg_clk_o
     - 1,808.4
     - cfg_clk forwarded on port cfg_clk_o
     - 30
     - func
   * - lane0_rclk to lane7_rclk
     - 1,279.7
     - ports (lane0_rclk and lane1_rclk in the partition)
     - 38
     - func
   * - scan_clk
     - 10,000
     - port scan_clk, also forwarded on cfg_clk_o at the top
     - 30
     - shift

Hold uncertainty is 8 ps on every clock, and every cell and net is derated by
5% early and late. The SRAMs have only a typical view and are derated by 10%.
Mode func holds scan_mode and scan_en at 0. Mode shift holds both at 1, and
at the top also holds core_clk and the lane clocks, so that only scan_clk
runs. The flow itself leaves scan_en free (SCAN_PINS_FREE), so that repair
sees the shift paths at the functional clocks as well. It holds scan_mode at
0, because the reset synchronizers' scan bypass would otherwise join the core
reset to every lane register.

Each SDC is written for both sides of the clock tree. Port budgets are set
with at_mean_arrival, which gives the clock alone before the tree and the
register nearest the mean arrival after it; after clock tree synthesis the
flow sets ::clock_tree_built and reads the SDC again (POST_CTS_TCL).

Port budgets
------------

The budget is the share of the period outside the block, counted from the
mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - input (ps)
     - output (ps)
   * - gf_rx
     - lane{k}_valid, _sync, _data
     - lane{k}_rclk
     - 510
     -
   * - gf_rx
     - dec_*
     - core_clk
     - 460
     - 460
   * - gf_rx
     - axi_*
     - cfg_clk_o
     - 1,000
     - 1,000
   * - gf_chan
     - lane0_*, lane1_*
     - lane clock
     - 530
     -
   * - gf_chan
     - rst_n, rx_, corr_, nrg_, wgt_, cfg_, stat_
     - core_clk
     - 542.5
     - 542.5
   * - both
     - scan_in, scan_out
     - clock of the chain
     - 100
     - 100
   * - both, shift
     - every other port
     - scan_clk
     - 4,000
     - 4,000

The partition's buses are registered on both sides. The top's side of such a
path holds a register, the route across the north band and its repeaters, so
it gets 60% of the core period, and the partition's side (one register and a
port buffer) gets 40%. The partition's lane inputs have the specification's
510 ps and 20 ps for the top's wire from its lane pins. The AXI4-Lite ports
are timed against cfg_clk_o, the clock that the fabric receives. Scan ports
carry no functional data, and scan_en holds their paths in mode func.

Inputs are driven by BUFx4_ASAP7_75t_R. Outputs carry 3 fF at the partition,
4 fF on the decoder and scan ports, and 10 fF on the AXI4-Lite ports and
cfg_clk_o.

The raw resets rst_n and cfg_rst_n are asynchronous: each reaches only the
reset synchronizers, bounded by set_max_delay 450 ps with no hold check.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - starting utilization
     - routing
     - supply
   * - gf_chan
     - 1:2, from CORE_UTILIZATION
     - 58%
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps; the M6 straps are the block's supply pins
   * - gf_rx
     - 2:1, the larger of 52% of the instance area and what the macros need
     - 52%
     - M2 to M7, a third of M7 obstructed
     - as the partition, with M7 to M9 straps fed by bumps on M9

In the partition the lane pins sit on the south edge, each lane under its own
half, and every other pin on the north edge with core_clk in the middle. At
the top the four partitions stand R0 along the south edge with 12 um
channels. The accumulator SRAMs stand three a side beside u_chan0 (even words,
MY) and u_chan3 (odd words, R0), pins toward the partitions, each with a 6 um
pin channel. The correlation SRAMs stand in one row along the north edge in
back-to-back pairs (R0, MY) with 10 um channels. Soft blockages keep global
placement out of the pin channels and the partition channels, so that repair
and hold buffers find room there. The top's lane pins lie straight below the
partition pins that they feed, the decoder pins on the north edge east of the
correlation row, and AXI4-Lite, clocks, resets and test pins on the west edge.

The chip reserves a third of the M7 tracks over the block. The top therefore
obstructs M7 in stripes of 32 tracks in every 96 over the whole die; its own
M7 straps lie in the free part. The bumps (signoff/gf_rx.toml, [power]) sit on
every M9 strap each 40 um, VDD and VSS staggered by 20 um.

Scan
----

After the floorplan every DFFHQN becomes the SDFH of its drive and flavour
(scripts/scan_swap.tcl); the reset synchronizers keep their asynchronous
flops. After global placement the flops of each clock are chained in a
serpentine from the edge with the scan ports (scripts/scan_stitch.tcl), with
a port buffer at each end. No chain ends on a synchronizer's first stage. The
kit's SDFH has only QN, so every flop inverts the shifted bit: a chain of odd
length gives scan_out inverted. The chains and their parity are written to
reports/.../scan_chains.txt.

In gf_chan each chain enters through a lockup latch (DLLx1, transparent
while its clock is low) between the scan_in port buffer and the first flop,
clocked by the scan_clk port's net ahead of its port buffer. The tester's bit
arrives well before the edge reaches the end of a chain's tree (the lane and
core trees differ by about 300 ps in shift). The latch closes on the edge that
launches the bit and opens half a period later, so the first flop takes the
bit on that same edge, with its hold met by construction and no delay cells
ahead of it. The latch adds no shift cycle. Each chain stays on one tree, so
no latch is needed inside a chain. In mode func the clock muxes hold scan_clk
off the trees; sign-off's func constraints declare scan_clk for the latches
alone, and the flow, which leaves scan_mode free, does not.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock tree
   * - scan_in[0], [1]
     - gf_chan
     - core_clk
   * - scan_in[2], [3]
     - gf_chan
     - lane0_rclk, lane1_rclk
   * - scan_in[4p] to [4p+3]
     - gf_rx
     - the chains of partition p
   * - scan_in[16], [17]
     - gf_rx
     - core_clk
   * - scan_in[18]
     - gf_rx
     - cfg_clk

ECO round
---------

Each level ends with one ECO round on its routed database (mk/flow.mk,
``eco_round``), run by the stage that makes 6_final.odb. ``signoff run
--only timing`` reads the finished level. Every mode and corner that fails
setup, hold, slew or capacitance then gets a repair session of its own
(scripts/eco_repair.tcl): the slow corner first, TT only for setup or hold,
since slew at TT follows SS. A session reads sign-off's effective constraints
of that mode and corner, whose port budgets already name their reference
registers, and its parasitics, so that it times the level as sign-off did.
It repairs slew and capacitance, setup where it fails, and hold to an 8 ps
margin with the kit's delay cells allowed, and legalizes without routing.
One route session (scripts/eco_route.tcl) then routes every signal net again
from new guides and places the fill, and the final report runs again. The
router takes every net from its guides in any case: with the old wires left
in place the round's first trial reached 534,516 violations half-way through
its first pass. A round that fails leaves the level as it was before it, and
``make signoff`` then fails at its end.

Nets held by case analysis in sign-off's constraints, such as scan_mode in
mode func, are not repaired by the round. The flow itself leaves them free
so that they are buffered before routing.

Finishing step
--------------

A finishing step follows the round at each level (mk/flow.mk,
``eco_finish``). ``signoff run --only timing`` reads the level again, and
each mode with a setup, hold or slew miss at SS or FF gets one session
(scripts/eco_vt_finish.tcl) with both corners loaded, timed with sign-off's
constraints and parasitics of that mode. It mends hold to 2 ps with slower
threshold flavors on the cells with the most setup to spare, and setup and
slew with faster ones. A swap stays only when the paths through the cell
keep 10 ps of setup, or 2 ps of hold, and no worst slack, slew or
capacitance count gets worse. The kit's
flavors share their outline and pins, so a swap moves no cell and no wire
and sign-off's parasitics stay valid. The final report runs again after a
swap.

At the top the step also runs before the round, in its own folder
(prefinish). The round's route session routes every signal net again and
moves repaired paths by several ps there, so the swaps come first and the
round repairs only what they leave. The step reads sign-off's timing, in
which the partitions are their timing models, so a miss that only the flat
timing of both levels shows is not mended.

Checks
------

``make check-floorplan`` holds each placed level and its settings to the
targets above (scripts/check_floorplan.py): starting utilization within 3
points, aspect ratio within 5%, routing layers, pin sides, macro orientation
and keep-outs, the M7 share, and that every chain runs from its scan_in to
its scan_out on one clock tree, entering gf_chan through its lockup latch.
``make check-floorplan-fails`` shows that the check fails on a partition with
a misplaced lane pin, a broken chain and a chain without its latch
(tests/cases/floorplan_bad.tcl). ``make ci-placed`` reads the placed
partition with the sign-off constraints of each mode and fails on a name
that matches nothing, an unconstrained endpoint, an illegal placement or an
unconnected supply.
