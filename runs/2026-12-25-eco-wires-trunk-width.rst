ECO route wires and the trunk's width (trials of 2026-12-25, second session)
=========================================================================

Two questions from the continued run of b1e7f9a
(runs/2026-12-25-top-eco-margin.rst) and from the scan_clk trunk of 87aa42a
(runs/2026-12-25-scan-clock-trunk.rst):

- the top's ECO round left hold at -1.7 ps and ten slew pins because its
  route session routes every net again; can it keep the wires of what the
  repairs did not touch, or repair to wider margins?
- the trunk of 87aa42a was judged at global route only; does it route?

The ECO trials ran on a copy of that run's build folder: its database from
before the round (eco/6_1_fill.before.odb) and its final database from
before the round (6_final.preeco.odb), with the round's recipe (``make
eco-rx``) at f817ba5 and, after that, the same sessions and route session by
a side script that reused that probe (the commands of mk/flow.mk's
eco_round, with NUM_CORES=6). The trunk trial is the build of 87aa42a's
trial (tree and global route from the port-skew trial's placement), routed
with the flow's detailed route at NUM_CORES=6.

The probe
---------

``signoff run signoff/gf_rx.toml --only timing`` at f817ba5 on the database
from before the round read what the round of b1e7f9a had read::

  fail setup/func/SS: -0.046785 ns (at least 0), u_chan0/rx_state[1] to u_lockstep/rx_pop[1]$_SDFF_PN0_/D; 41 of 14579 endpoints miss
  fail hold/func/FF: -0.001702 ns (at least 0), u_combine/u_output/fifo_data_q[1][228]$_DFFE_PP_/QN to u_combine/u_odd/return_data[110]$_DFFE_PP_/SI; 1 of 14579 endpoints miss
  fail slew/func/SS: 26 pins over; worst u_detect/u_estimate/_319_/Y 0.3497 ns (at most 0.32)

On that probe at FF, 134 endpoints lie under 10 ps of hold, 357 under 12 ps
(263 of them scan inputs), 952 under 15 ps and 4,019 under 20 ps.

Wider margins: failed
---------------------

f817ba5 gave the top's slow session a slew margin of 40% (ECO_SLEW_MARGIN)
and its hold repair a margin of 12 ps (ECO_HOLD_MARGIN). The sessions::

  eco func SS all: 795 cells added, 214 resized or moved, 2561 reconnected, 0 removed
  eco func FF master before: ... hold -0.014722667945939686 ... slow_setup 0.015212165291340849
  eco func FF master after, with estimates for the changed nets: ... hold -0.0012907453249339778 ... slow_setup 0.005064726559277751

At the 20% margin the same slow session adds 82 cells, resizes or moves 120
and reconnects 125 (round of b1e7f9a). The 795 buffers took the fast
session's starting hold from -5.0 to -14.7 ps. With the slow session at
20% and hold at 12 ps, the fast session ended at -1.3 ps on its own
estimates::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  eco func FF master after, with estimates for the changed nets: ... hold -0.0012907453249339778

Its iteration table shows the repair undone near iteration 240 and left at
the decoder output registers (u_combine/u_output/dec_data[18] and [30]),
whose setup binds at SS (dec_ready to dec_data[75] was the top's worst
setup path after the round of b1e7f9a). At 8 ps the same session reaches
+8.1 ps. Both margins were taken back in 15fa541; the round keeps 8 ps
and the slow session's 20%.

Keeping every untouched net's wire: failed
------------------------------------------

15fa541 let the route session keep the wire of each net that no repair
touched (ECO_KEEP_WIRES = all; the option is gone since). A net counts as touched if the repairs' list
names it or one of its cells, or if one of its cells stands within a micron
of a listed cell, since the rounds of c47fa11 and later stopped on pins
without an access point beside new cells. On the sessions with the 12 ps
hold margin::

  eco route: 1019 listed cells and 13382 with their neighbours; their nets and the listed nets, 18541 in all, are routed again
  eco route: the repairs touched 1020 cells and nets; 24139 untouched nets keep their wires (all)

The detailed route started from 27,381 violations after its 0th iteration
(11,048 in the round of b1e7f9a, which routed every net again), reached
1,608 after the 1st and stopped in the 2nd, about 90 minutes in::

  [ERROR DRT-1231] Pin u_combine/u_sum/word_sums\[52\]$_DFF_P_/D does not have access point

No listed cell stands within 2.8 um of that flop, and every net of it had
kept its wire, so the neighbourhood rule does not explain it. The reading
that fits: the router computes access points only for the pins of nets that
it routes, and stops when a later iteration rips up a kept wire at a pin that
has none. It is the fourth route that kept untouched signal wires and
stopped on DRT-1231: the top's round of c47fa11, the partition touch-up of
runs/2026-12-24-eco-parasitics.rst, the top trial of
runs/2026-12-24-eco-hold-corners.rst and this one. The setting goes back to
clock nets only (below).

Keeping the untouched clock nets' wires
---------------------------------------

With ECO_KEEP_WIRES = clock every signal net is routed again, so that every
cell gets its access points, and the clock nets that no repair touched keep
their wires. On the sessions of the round of b1e7f9a (8 ps of hold margin,
20% of slew margin; the side script reproduced them exactly: 82 cells added,
120 resized or moved, 125 reconnected at SS; 61 hold buffers and +8.1 ps at
FF)::

  eco route: 452 listed cells and 6212 with their neighbours; their nets and the listed nets, 10133 in all, are routed again
  eco route: the repairs touched 452 cells and nets; 337 untouched clock nets keep their wires (clock)

The detailed route converged as the full reroute had (violations after
each iteration: 10,999, 1,430, 845, 42, then 0; antennas clean) in 2 h 17 min
at 6 threads beside the whole run. The routed database (the route session's
6_1_fill.odb, put in place of 6_final.odb without the flow's final report)
then went through ``signoff run signoff/gf_rx.toml --only timing``::

  figures: period_ns=0.9042 setup_slack_ns=0.007794 hold_slack_ns=0.004844 timed_endpoints=28184 exceptions=8 excepted_endpoints=234 max_delays_ns=0.45
  FAIL  slack        45 of 46 items passed, 267 s
          fail pending/*: nothing fails under the pending row gf_rx:slack: remove the row
  OPEN  electrical   11 of 13 items passed, 264 s
          fail slew/func/SS: 4 pins over; worst place7789/Y 0.3783 ns (at most 0.32), u_detect/u_estimate/_377_/Y 0.3318 ns (at most 0.32)
  PASS  clocks       13 of 13 items passed, 846 s

Against the round of b1e7f9a, whose sessions were the same::

                         every net rerouted   untouched clock wires kept
  setup, SS              +10.5 ps             +7.8 ps
  hold, FF               -1.7 ps (2)          +4.8 ps
  slew pins, SS/TT/FF    10 / 1 / 1           4 / 0 / 0
  clocks                 pass                 pass

Every slack item passes; the only slack failure is the pending row that this
trial makes stale. Four slew pins at SS remain, from the signal nets' new
route (place7789/Y 0.378 ns is the worst). This is a trial on a copy of the
continued run, outside make: the setting is in the flow (460e1e8), and a
whole run has to confirm it before the pending rows change.

The trunk at double width does not route
----------------------------------------

The trunk trial's detailed route (flow's detail_route.tcl from the trial's
global route) went down to 162 violations and stayed there::

  iteration  0      1     2    3    4    5    6    7    8    9   10   11   12   13   14   15
  violations 11353  2327  1865 378  261  240  229  220  204  186  180  180  174  168  168  162

All 162 after the 15th iteration are 'Rect Only' on the trunk nets (138 on
M5, 24 on M4; core_trunk4 30, core_trunk3 27, scan_trunk_west 21,
scan_trunk4 21, the rest 3 to 12 each), at spots 0.024 um wide::

  violation type: Rect Only
  	srcs: net:core_trunk3
  	bbox = (257.7600, 175.4770) - (257.7840, 175.5040) on Layer M5

The route was stopped by hand in the 16th iteration. The rule clock_trunk
of 87aa42a set widths of 0.048 um on M4 and M5 and 0.064 um on M6 and M7,
and none of them is in the kit's width table (LEF58_WIDTHTABLE: 0.024, 0.12,
0.216 um and up on M4 and M5; 0.032, 0.16, 0.288 um and up on M6 and M7).
9db5c09 keeps the double spacing and drops the width. At global route from
the trial's tree (OpenROAD session of the project's own: the trunk nets put
on a spacing-only rule, global_route, estimate_parasitics -global_routing,
SS)::

                               u_chan0   u_chan1   u_chan2   u_chan3
  no trunk (run of a882e62)    337 to 362 ps at the four pins
  double width (87aa42a)       268.0     275.7     288.4     288.2
  double spacing (9db5c09)     351.2     353.4     331.7     323.3

So the width carried most of what the trunk gained at global route, and
the trunk with spacing alone leaves core_clk insertion about where it was.
The next widths in the table, 0.12 um on M4 and M5 and 0.16 um on M6 and
M7 (spacing 0.072 um, the table's figure for wide wires), did not pass
global route in the same session, which the spacing-only rule passed::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

with 30 congestion iterations; the session did not report where. The scan_clk trunk keeps its
purpose, which is to bring scan_clk to the four partition pins and the core
mux together.

The whole run started beside these trials
-----------------------------------------

``make signoff NUM_CORES=14`` started at 07:15 in a clean checkout of f817ba5
into an empty build folder. While it was in the partition's detailed route
(held at that route's start from 08:23 to 09:45 by a side script while two
trial routes held the memory), its checkout was brought to 15fa541, 9db5c09
and 460e1e8 with ``git pull``. Those commits change the ECO route script,
the top's ECO settings in flow/gf_rx/config.mk and the top's clock script;
the stages that had run by then (both levels' synthesis, the partition up to
its route) do not use what changed, and the make targets that use it had
not started. At the end of this session it was in the partition's ECO
round; it goes on in a later session from its build folder.
