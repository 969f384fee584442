Whole run of c47fa11, and the ECO route of 38efec0
==================================================

``make signoff NUM_CORES=14`` started at 20:30 from a clean clone of commit
c47fa11 into an empty build folder (the build machine had been replaced, so
no earlier result was left). c47fa11 adds to 6d09342 an ECO round that
lists the cells its repairs touch and reroutes only their nets
(8085018), and the tester's window on the partitions' scan_in in the top's
func constraints (c47fa11).

Timeline (build folder dates)::

  20:33 partition synthesized          22:32 partition ECO round done
  20:44 partition placed               22:36 partition GDS and views
  20:55 partition tree built           22:50 partition sign-off (FAIL, below)
  21:11 partition global route         23:57 top routed (detailed routing 35 min)
  21:43 partition routed               00:17 top ECO round stopped (DRT-1231)
                                       00:47 top sign-off (FAIL, below)

The run was stopped at 01:16, in its hand-off and checks phase, for the
reason given under 'The checks' below.

The partition
-------------

Its flow repeated the run of 6d09342 exactly: the ECO probe read the same
figures (setup -368.5 ps at SS on the 96 ``est_data`` endpoints, seven lane
pins at up to 0.327 ns of slew, hold -2.1 ps at FF), and the repair
sessions logged what they logged there::

  eco func SS before: setup -0.368496243948868 hold 0.005412864754070605 slew 7 capacitance 0
  [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
  [INFO RSZ-0051] Resized 276 instances: 0 up, 0 up match, 0 down, 276 VT
  [INFO RSZ-0032] Inserted 4 hold buffers.
  eco func SS: 10 cells added, 350 resized or moved, 0 removed
  eco func FF before: setup 0.16572793606536282 hold -0.00047050906169609445 slew 0 capacitance 0
  [INFO RSZ-0032] Inserted 19 hold buffers.
  eco func FF: 19 cells added, 114 resized or moved, 0 removed

The route session of c47fa11 logged ``eco route: new guides for the nets of
439 cells and 0 more nets``, then routed every net again along the guides
in 31 minutes with no violation and no antenna. Sign-off then read::

  SIGNOFF FAIL gf_chan (not signed off): 23 passed; failed: routing, lvs, parasitics; open: slack
  FAIL  parasitics   fail SS: 29 of 60449 loaded nets have no or partial parasitics (unrouted or open?):
                     u_lanes/u_lane0/net10903, u_lanes/u_lane0/net10904, ...
  FAIL  lvs          fail opens: 29 of 60452 nets open: net10931 (u_weight/g_polarization[0].y_i[10]$_DFF_P_/SI
                     on V1 at 16.119 81.657 um does not reach hold10932/Y), ...
  FAIL  routing      fail opens: 29 of 60450 signal nets open: ...
  OPEN  slack        fail hold/func/FF: -0.001914 ns, u_weight/g_polarization[1].e_q[9]$_DFF_P_/QN to
                     u_chan_est/g_entry[2].stored[11]$_DFF_P_/SI; 1 of 16231 endpoints miss

Cause: the 29 open nets are the nets that the repair sessions created (the
new buffers' outputs). The route session marked each touched cell for the
incremental global route by moving it to its own location, which marks
nothing; the new nets had no guide from the flow's global route, got none
from the incremental one, and the detailed router left them without a wire.
Its count of violations does not include an unrouted net, so the session
passed.

First fix (38efec0): the route session reconnects each pin of every touched
net inside the incremental global route, meant to give exactly those nets
new guides, destroys only their wires and keeps every other net's wire, and
fails on any net of two or more pins left without a wire
(scripts/unrouted.tcl). That check was run on this run's partition database
and reported the 29 nets::

  unrouted: 29 u_lanes/u_lane0/net10903 u_lanes/u_lane0/net10904 u_lanes/u_lane0/net10905 u_chan_est/net10906 ...

The same commit locks every cell that repair did not add or resize around
the legalisation, so that only new and resized cells move (the tool's
notes on ECO rounds say the same); the repair lines then read
``10 cells added, 276 resized or moved`` at SS and ``19 cells added, 0
resized or moved`` at FF on the same database.

The checkout of this run was moved from c47fa11 to 38efec0 at 23:33, while
the top was in its first detailed routing, so that the top's ECO round ran
with the changed route session; nothing else differs between the two
commits.


The top
-------

The top's flow ran as in 6d09342 and routed with no violation. Its ECO
probe (sign-off's timing on the routed top) read::

  fail setup/func/SS: -0.040445 ns, u_lockstep/rx_pop[0]$_SDFF_PN0_/QN to u_lockstep/pending_count[18]$_SDFF_PN0_/D; 40 of 14580 endpoints miss
  fail hold/func/FF: -0.016077 ns, u_combine/u_output/request_count_q[4]$_SDFFE_PP0P_/QN to u_combine/u_even/queue_address_q[23]$_DFFE_PP_/SI; 18 of 14580 endpoints miss
  fail slew/func/SS: 18 pins over; worst u_combine/u_even/_3357_/A 0.4431 ns (at most 0.32), u_detect/u_estimate/_345_/Y 0.3547 ns
  fail port_skew/func/SS/core_clk: 0.062417 ns (at most 0.04521), u_combine/u_even/add_old_q[114]$_DFF_P_/CLK at 0.7727, mean 0.7103
  fail slew/func/TT: 108.43 ps (at most 60), u_combine/u_sum/capture_occasion_q[1]$_DFF_P_/CLK; 3 of 6427 pins over
  fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [1, 4] ns against the mean clock arrival at SS (min at most 0, max at least 0.1)

The repairs ran with 38efec0's scripts (``eco func SS: 84 cells added, 58
resized or moved``; ``eco func FF: 92 cells added, 0 resized or moved``),
and the route session, which kept every untouched net's wire, stopped::

  eco route: new guides for 469 nets on 234 cells
  [ERROR DRT-1231] Pin u_combine/u_sum/g_partition\[2\].data\[20\]$_DFF_P_/SE does not have access point

This is the trap that the tool's notes on closing describe for ECO routes on
a routed block (a pin without access point on a net that was not touched),
with the cure of destroying those nets' wires too. The round then left the
top as it was before it, as designed, and sign-off read the probe's figures::

  SIGNOFF FAIL gf_rx (not signed off): 23 passed; failed: sdc, goals; open: slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - item
     - closing run (c9e6668)
     - this run (c47fa11)
   * - die
     - 139,341 um2
     - 527.256 x 263.790 um, 139,084.9 um2 (goal at most 139,100: met; ``goals``
       fails only on its stale pending row, now removed)
   * - setup, func SS
     - -68.1 ps (110 endpoints)
     - -40.4 ps (40), the top's own lockstep logic: an AOI21x1 at 228 ps of slew
       behind a BUFx2 on 24.7 fF
   * - hold, FF
     - -1.8 ps (1)
     - -16.1 ps (18), into u_combine/u_even's scan inputs
   * - slew
     - 2 pins at SS, 13 at FF
     - 18 pins at SS (worst 0.443 ns), 1 at TT and FF
   * - clocks
     - port skew 97.9 ps, divider pin 63.7 ps at TT
     - port skew 62.4 to 65.3 ps at add_old_q[114]; clock-pin slew 108.4 ps at TT
       at u_combine/u_sum/capture_occasion_q[1] (3 pins)
   * - sdc
     - pass
     - fail: the tester's window on scan_in in func (c47fa11), reverted in bd41655
   * - drc, lvs, routing, rtl, mutants, gatesim, ir, power, macros
     - pass
     - pass (ir 1.61%, power 126.9 mW)

The c47fa11 change to the func constraints was an attempt at the
flat check's scan_in hold at the partitions' lockup latches: sign-off's
sdc check wants every func input budget to span 0 to 0.1 ns around the
clock arrival, so the tester's window is not a func budget there. It is
reverted (bd41655), and the flat check's miss stays open.

The checks
----------

Moving the checkout to 38efec0 changed the content of the ECO scripts, on
which the partition's final database depends, and ``make handoff`` and
``make checks``, which need that database, redid the partition's ECO round
at 00:46 in the middle of the phase. The checks that ran meanwhile read a
partition that was being rebuilt, and the run was stopped at 01:16, before
its hand-off views, scan and reset simulations and four-instance reports
ended. Their figures are therefore not a clean record of one database;
the flat figures are given because they are the only ones of this
commit, with that caveat:

::

  func   slow   setup  core_clk         -40.5      -813.5       38  FAIL
  func   fast   hold   core_clk         -16.1       -55.0       22  FAIL
  shift  slow   hold   scan_clk        -149.7    -10150.3      267  FAIL
  shift  fast   hold   scan_clk        -120.9    -13369.0      435  FAIL
  FAIL func slow: 116 loaded drivers without extracted parasitics, 0 partially extracted
  core_clk     30444        874.3    595    156.1    100  FAIL
  cfg_clk        100        695.8    714      4.9    100  PASS
  lane0_rclk    1087        151.7    350      5.5     80  PASS
  gray bus: PASS      (at most 163.5 ps, spread at most 53.6 ps)
  PASS starting utilization: 58.6% of the core, target 58%   (gf_chan; gf_rx 52.0%)

The 116 unannotated drivers are the 29 open nets of each partition. A
second flat session at 01:11, on netlists written again at 01:03 from the
partition's final database as the redo had left it at 00:46 (from before
any ECO round, so without the round's threshold swaps), read func SS setup
-299.5 ps (337 endpoints) on the partitions' ``est_data`` inputs: the top's INVx5 in u_detect/u_estimate drives the four
partitions at 182 ps of slew, and each partition input runs through five
HB4xp67 hold cells (about 880 ps) that the partition's port hold budget put
there. That is the cause recorded in runs/2026-12-23-closure-causes.rst,
not a new one.

The ECO route, third version
----------------------------

On a copy of this run's partition from before its round (ECO test in a
build folder of its own, ``make eco-chan NUM_CORES=4``), 38efec0's route
session, which reroutes only the touched nets, ended::

  eco route: new guides for 475 nets on 303 cells
  [INFO DRT-0199]   Number of violations = 664.
  [INFO DRT-0199]   Number of violations = 366.
  [INFO DRT-0199]   Number of violations = 365.
  Error: u_weight/g_polarization\[0\].u_qq/_0379_ 1 pin not visited #guides = 33
  [ERROR DRT-0206] checkConnectivity error.

the same net, behind the repair buffer wire10908, as the first try of the
previous session. With DRT-0206 there and DRT-1231 at the top, the route
session now gives the touched nets new guides by reconnection and then
routes every signal net again along its guide, which the tool's notes give
as the way that held slack within 7 ps.

That version (8387aef) ran on the same copy (``make eco-chan NUM_CORES=8``,
alongside the test command at the end, about 50 minutes of detailed
routing) and ended::

  eco route: new guides for 475 nets on 303 cells
  [INFO DRT-0199]   Number of violations = 17144.
  [INFO DRT-0199]   Number of violations = 2617.
  [INFO DRT-0199]   Number of violations = 1919.
  ...
  Error: eco_route.tcl, 86 eco route: 29 nets without a wire: u_lanes/u_lane0/net10903 u_lanes/u_lane0/net10904 ...

The open-net check failed the session, and the round kept the database
from before it. The same 29 new nets had no guide: an incremental global
route in a session of its own gave none to nets that another session
created, whether their cells were moved in place or their pins reconnected.

The route session now runs a new global route of every net
(the version that routed clean in the run of 6d09342), with the open-net
check, and the repair sessions keep the locked legalisation; that version
was not run in this session. The ways left are that one, measured against
the 13 ps that it moved a hold path in 6d09342 now that fewer cells move,
or an incremental global route inside each repair session, around its
edits, as the tool's notes on ECO rounds order it.

Not run
-------

The hand-off views, scan-shift and reset simulations and four-instance
reports of this commit (stopped), and a whole run at the current commit,
which must start at the beginning of a session to end within it.
