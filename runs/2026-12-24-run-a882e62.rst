Run of a882e62 (partition signed off; the top continued and routed)
===================================================================

``make signoff NUM_CORES=14`` started at 14:19 from a clean clone of commit
a882e62 into an empty build folder, in one invocation, and its checkout was
left alone. Against the run of a4a355e it carries only a882e62 (the ECO
sessions free the HB delay cells around ``repair_timing -hold`` alone). The
run was stopped in the top's hold sessions after the tree, before the top
was routed, since its remaining five hours did not fit the time left for
it; this record holds the partition's whole result and the top's first
stages.

The partition
-------------

Timeline (build folder dates)::

  14:23 synthesized    15:17 global route      17:50 ECO round done
  14:41 placed         16:09 routed            17:58 views (one corner a session)
  14:55 tree built     16:24 ECO probe         18:26 sign-off (PASS, below)

The ECO round's sessions (the run's log)::

  eco gf_chan: func:SS
  eco func SS all before: setup -0.368496 hold 0.010944 slew 7 capacitance 0
  eco func SS all after, with estimates for the changed nets: setup 0.004343 hold 0.010944 slew 0 capacitance 0
  eco func SS all: 6 cells added, 276 resized or moved, 125 reconnected, 0 removed
  eco func FF master before: setup 0.165728 hold -0.002083 slew 0 capacitance 0 slow_setup 0.006488
  eco func FF master: 7 cells added, 0 resized or moved, 7 reconnected, 0 removed
  eco route: the repairs touched 421 cells and nets; every net is routed again

(TT and the shift sessions: nothing to repair.) The route session ran from
16:32 to about 17:45. Sign-off of the partition::

  SIGNOFF PASS gf_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with lock, placement, size, structure, grid, design, bench, coverage,
crossings, equiv, parasitics, electrical, slack (42 items), corners, lvs,
constrained, clocks, exceptions, sdc, routing, drc, rtl, mutants, gatesim,
power, ir and goals passing. Its figures (runs/signoff.csv, from this run's
--record): setup +6.7 ps at SS, hold +4.3 ps at FF, power 12.06 mW, cell
area 8,803 um2, 228,526 um of wire, die 13,853 um2. This is the partition's
first SIGNOFF PASS from one ``make signoff`` invocation on a clean checkout;
the PASS of the run of a4a355e came from a second sign-off after a pending
row was removed.

The top
-------

Synthesized at 14:21, floorplan at 18:02 (after the partition's views),
placed at 18:28, tree built at 18:41 (``clock leaves: 19 buffers on 11
nets``; ``clock balance: 0 buffers ahead of the mux, top registers 707.2 ps,
partition pins 285.4 ps``; 1,687 hold buffers in the flow's repair after the
tree). The first invocation stopped in the top's global route, with the
session.

The top, continued
------------------

The same checkout, brought to commit 3775f0f (later commits than a882e62
change only documents, runs/ and signoff/pending, none of them an input of
a flow stage), and the same build folder: ``make signoff NUM_CORES=14``
started again at 19:43. By the checksums of their inputs every stage up to
the top's tree stood, so the run went on with the top's global route, and
signed the partition again (its sign-off depends on signoff/pending)::

  SIGNOFF PASS gf_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Timeline (this run's log)::

  19:43 global route        21:20 ECO probe        23:01 ECO route done
  20:15 detailed route      21:33 ECO sessions     23:16 sign-off of gf_rx begins
  21:11 routed (0 violations, 55 min)

Global route (the flow's repair): setup -21.3 ps on 498 endpoints at the
end of ``repair_timing``, whose hold pass then stopped at -53.8 ps after one
hold buffer (RSZ-0064); the top's flow runs the ECO round for what is left.

ECO probe on the routed top (sign-off's timing check)::

  fail slew/func/SS: 22 pins over; worst u_detect/u_estimate/_326_/Y 0.347 ns (at most 0.32)
  fail setup/func/SS: -0.024883 ns (at least 0), dec_ready to u_combine/u_output/dec_data[2]$_DFFE_PP_/D; 63 of 14580 endpoints miss
  fail hold/func/FF: -0.006171 ns (at least 0), u_combine/u_sum/g_partition[0].data[3]$_DFF_P_/QN to u_combine/u_even/fetch_sums_q[36]$_DFF_P_/SI; 13 of 14580 endpoints miss

The round's sessions::

  eco func SS all before: setup -0.024882763220841462 hold 0.0056878392494714505 slew 22 capacitance 0
  eco func SS all after, with estimates for the changed nets: setup 6.861178486230847e-5 hold 0.014034940273885367 slew 0 capacitance 0
  eco func SS all: 75 cells added, 71 resized or moved, 276 reconnected, 0 removed
  eco func FF master before: setup 0.13697643407234592 hold -0.006170675256536466 slew 0 capacitance 0 slow_setup 6.861178486230847e-5
  eco func FF master after, with estimates for the changed nets: setup 0.13697643407234592 hold 0.00838140691684507 slew 0 capacitance 0 slow_setup 6.861178486230847e-5
  eco func FF master: 45 cells added, 0 resized or moved, 46 reconnected, 0 removed

The slow session's log names no HB delay cell (in the round of a4a355e it
took 42 HB1xp67 as wire repeaters), which is the fix of a882e62. The route
session took 75 minutes and ended with no violation.

Sign-off of gf_rx (``signoff run signoff/gf_rx.toml -D flow=build/flow -D
chan_flow=build/flow --record``)::

  OPEN  electrical   9 of 13 items passed
        fail slew/func/SS: 5 pins over; worst u_combine/u_odd/_5947_/B 0.3783 ns (at most 0.32), u_registers/_1575_/Y 0.3539 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst u_combine/u_odd/_5947_/B 0.3374 ns (at most 0.32)
        (the same in mode shift)
  OPEN  slack        44 of 45 items passed
        fail setup/func/SS: -0.04186 ns (at least 0), u_chan0/rx_state[1] to u_lockstep/rx_skip[0]$_SDFF_PN0_/D; 37 of 14580 endpoints miss, by 0.7619 ns in all
  OPEN  clocks       10 of 13 items passed
        fail port_skew/func/SS/core_clk: 0.072701 ns (at most 0.04521), u_combine/u_even/add_old_q[110]$_DFF_P_/CLK at 0.8187, mean 0.746; 1 of 143 port registers over
        fail port_skew/func/TT/core_clk: 0.074416 ns (at most 0.04521), u_combine/u_even/add_old_q[110]$_DFF_P_/CLK at 0.661, mean 0.5866; 1 of 143 port registers over
        fail port_skew/func/FF/core_clk: 0.07491 ns (at most 0.04521), u_combine/u_even/add_old_q[110]$_DFF_P_/CLK at 0.5702, mean 0.4952; 1 of 143 port registers over

with lock, size, design, structure, placement, bench, equiv, coverage, grid,
parasitics, corners, crossings, macros, gatesim, power, exceptions,
constrained, sdc, rtl, mutants, ir, lvs and routing passing; hold passes in
every mode and corner (+3.5 ps)::

  PASS  drc          3 of 3 items passed, 4395 s
        note: the deck ran on 287 of the die's 1431 windows; --seed draws others
  SIGNOFF OPEN gf_rx (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (runs/signoff.csv, from this run's --record): setup -41.9 ps,
hold +3.5 ps, power 126.99 mW, cell area 5,863 um2 (the top's own cells),
591,729 um of wire, die 139,085 um2.

What the figures say:

- Setup. The worst path runs from the partition's output rx_state[1]
  (0.585 ns of clock-to-output in its slow view, 25 fF on its pin) through
  twelve levels of u_lockstep to rx_skip[0]. The slow session repaired the
  probe's 63 endpoints to +0.07 ps on its estimates for the changed nets;
  the route session's new wires then gave -41.9 ps on 37 endpoints. The
  round repairs to no margin, so what the reroute costs (here 42 ps, in the
  run of a4a355e 52 ps) comes back as a miss: the next step is a setup
  margin in the slow session of that size, or a second round.
- Slew. Five pins over at SS and one at TT, against 22 at the probe and 52
  after the round of a4a355e; capacitance passes.
- Port skew. The one register over the limit, u_combine/u_even/add_old_q[110],
  is the head of scan chain 16 in this run (the table of the port-skew
  trial, runs/2026-12-24-port-skew-chain-ends.rst), in the gated branch of
  u_combine/u_even. This is the cause that the change after this run (the
  chains' ends at decoder registers, the divider off the chains) removes.


The project's own checks and the hand-off (the same invocation, after the
sign-off runs; ``make signoff`` ended with Error 1, as gf_rx is open)::

  flat timing: FAIL
  func   slow   setup  core_clk         -68.5     -1820.7       44  FAIL
  func   slow   hold   scan_clk        -276.5     -2729.2       16  FAIL
  func   fast   hold   scan_clk        -127.6     -1210.1       16  FAIL
  shift  slow   hold   scan_clk        -222.2    -12121.8      271  FAIL
  shift  fast   hold   scan_clk        -147.1    -14724.3      469  FAIL
  clock        sinks insertion ps  limit  skew ps  limit
  core_clk     30444        909.4    595    164.5    100  FAIL
  cfg_clk        100        744.1    714      4.6    100  FAIL
  lane0_rclk    1087        151.9    350      5.1     80  PASS   (lanes 1 to 7 alike)
  clock tree: FAIL
  gray bus: PASS
  slvt share: PASS
  lane latency: PASS
  SCAN PASS, SCAN ENABLE PASS (both levels), RESET PASS (RTL and netlist)
  gf_chan func SS from the hand-off netlist, SPEF, SDC and timing models: setup 6.7 ps, hold 25.1 ps
  gf_rx func SS from the hand-off netlist, SPEF, SDC and timing models: setup -41.9 ps, hold 23.0 ps

cfg_clk's insertion is a new miss against the run of a530ee3 (694.3 ps);
its cause was not read in this session. The four-instance reports were
written to the build folder; their excerpts in runs/ were not brought to
this run.
