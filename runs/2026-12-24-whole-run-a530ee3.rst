Whole run of a530ee3
====================

``make signoff NUM_CORES=14`` started at 02:22 from a clean clone of commit
a530ee3 into an empty build folder, and its checkout was left alone
throughout. Against the run of c47fa11 it carries the ECO route session that
routes every net again from a new global route and then fails on any net of
two or more pins without a wire (89ae84b), and the top's func constraints
without the tester's window on scan_in (bd41655). Trials on copies of its
databases ran beside it and are recorded in runs/2026-12-24-clock-leaves.rst
and runs/2026-12-24-eco-parasitics.rst; the fixes that they gave came after
a530ee3 and are not in this run.

The partition
-------------

Timeline (build folder dates)::

  02:23 synthesized    02:52 global route        04:22 ECO round done
  02:33 placed         03:30 routed              04:29 views (one corner a session)
  02:40 tree built     03:34 ECO probe           04:49 sign-off (OPEN, below)

The flow repeated the runs of 6d09342 and c47fa11 exactly up to its ECO
probe (setup -368.5 ps at SS on the 96 ``est_data`` endpoints, seven lane
pins at up to 0.327 ns of slew, hold -2.1 ps at FF), and the repairs logged
``10 cells added, 276 resized or moved`` at SS and ``19 cells added`` at FF.
The route session logged ``the repairs touched 305 cells and nets; every net
is routed again``, and routed in 38 minutes with no violation, no antenna and
no net left without a wire. Sign-off::

  SIGNOFF OPEN gf_chan (not signed off): 26 passed; open: slack
  OPEN  slack  fail hold/func/FF: -0.00236 ns, u_weight/g_polarization[1].e_q[9]$_DFF_P_/QN to
               u_chan_est/g_entry[2].stored[11]$_DFF_P_/SI; 1 of 16231 endpoints miss
               fail hold/shift/FF: the same endpoint

Routing, lvs, parasitics and drc pass, which the three route sessions of
c47fa11 did not. Setup is +4.3 ps at SS, clock-pin slew 33.1 ps at TT, the
die 13,853.2 um2 at 66.5% utilization, power 12.06 mW, static drop 0.30%;
bench 1.412 REs a cycle, lines 97.0%, branches 95.2%, mutants 90%.

The one endpoint: the repair session read it at -0.5 ps and repaired it to
+9 ps; sign-off reads -2.4 ps. The session timed most clock-tree nets without
parasitics (runs/2026-12-24-eco-parasitics.rst), so its capture edge came
14.5 ps early on this path; the fix (4d22ba7) came after this run.

The top
-------

Timeline::

  04:30 synthesized against the views   05:16 global route           06:47 ECO round done
  04:33 floorplan                       05:51 routed (35 min)        06:56 GDS
  04:50 placed                          05:56 ECO probe              07:27 sign-off (below)
  05:00 tree and hold sessions          06:08 repair sessions

The ECO probe (sign-off's timing of the routed top) read::

  fail setup/func/SS: -0.024102 ns, u_lockstep/rx_pop[2]$_SDFF_PN0_/QN to u_lockstep/pending_count[5]$_SDFF_PN0_/D; 45 of 14580 endpoints miss
  fail hold/func/FF: -0.031472 ns, u_detect/u_device_table/held_region[42]$_SDFFE_PN0P_/QN to u_combine/u_sum/lookup_region_q[0]$_DFF_P_/D; 54 of 14580 endpoints miss
  fail slew/func/SS: 19 pins over; worst u_detect/u_estimate/_348_/Y 0.3498 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.12022 ns (at most 0.04521), u_combine/u_sum/total_sum_q[20]$_DFF_P_/CLK at 0.8381, mean 0.7179; 2 of 143 port registers over
  fail slew/func/TT: 65.484 ps (at most 60), u_clocks/divide_q$_SDFF_PN0_/CLK; 1 of 6427 pins over

(port skew also 107.5 ps at TT and 100.4 ps at FF; shift as func). An
earlier version of this record said that the clocks passed at the probe;
the probe's log says that they did not (clocks 8 of 13 items passed). The
ECO round of this run had no clock session. The repair sessions ran slow
corner first::

  eco func SS before: setup -0.0241 hold -0.0274 slew 19 capacitance 0
  eco func SS: 78 cells added, 54 resized or moved, 0 removed
  eco func TT: 15 cells added, 0 resized or moved, 0 removed
  eco func FF before: setup 0.1087 hold -0.0154 slew 0 capacitance 0
  eco func FF: 267 cells added, 0 resized or moved, 0 removed   (326 endpoints under the 8 ps margin)

The route session (``the repairs touched 414 cells and nets; every net is
routed again``) routed every net from a new global route with no violation
and no open net. Sign-off then read::

  SIGNOFF OPEN gf_rx (not signed off): 25 passed; open: slack, clocks, electrical, levels
  OPEN  slack       fail setup/func/SS: -0.17798 ns, u_combine/u_sum/capture_valid_q[2]$_SDFF_PN0_/QN to
                    u_combine/u_sum/lookup_region_q[0]$_DFF_P_/D; 154 of 14580 endpoints miss
                    fail hold/func/FF: -0.036184 ns, u_combine/u_sum/lookup_partial_q_q[15]$_SDFF_PN0_/QN to
                    u_combine/u_sum/pair_q_q[15]$_DFF_P_/D; 46 of 14580 endpoints miss (shift alike)
  OPEN  electrical  fail slew/func/SS: 49 pins over; worst u_combine/u_even/place9024/A 0.6712 ns (at most 0.32)
                    fail capacitance/func/SS: 5 pins over; worst u_combine/u_even/wire13436/Y 26.91 fF (at most 23.04)
  OPEN  clocks      fail port_skew/func/SS/core_clk: 0.12266 ns (at most 0.04521), u_combine/u_sum/word_sums[46]$_DFF_P_/CLK
                    fail slew/func/TT: 68.037 ps (at most 60), u_clocks/divide_q$_SDFF_PN0_/CLK; 1 of 6427 pins over
  OPEN  levels      fail gf_chan: build/signoff/gf_chan/report.json says OPEN

drc (287 of 1,431 windows, as the tool draws them), lvs, routing, rtl,
mutants (86.7%), gatesim, equiv, crossings, ir (1.61%), power (127.2 mW),
macros, sdc, goals (die 139,084.9 um2) and the rest pass; coverage 98.0% of
lines and 97.0% of branches.

Causes, read from the paths:

* Setup: the worst path, ``u_combine/u_sum/capture_valid_q[2]`` to
  ``lookup_region_q[0]``, runs through three HB4xp67 delay cells
  (``hold13494``, ``hold13495``, ``hold13496``, about 100 ps each at SS) that
  the FF session added for the hold miss at the same endpoint. That session
  times the fast corner only, where setup has room, and the slow session had
  already run. The FF session also read hold at -15.4 ps where sign-off read
  -31.5 ps: like the partition's, it timed most clock-tree nets without
  parasitics (runs/2026-12-24-eco-parasitics.rst).
* Slew and capacitance: the new global route of every net rerouted the
  whole top; its global route was much like the flow's (668,585 um against
  662,836 um, no overflow in either), and the worst pins
  (``u_combine/u_even/place9024/A`` at 0.671 ns, ``wire13436/Y`` at 26.9 fF)
  lie in u_combine/u_even. ``wire13436`` and ``wire13441``, the worst
  capacitance pins, are buffers that the slow-corner session added there for
  slew (39 such ``wire`` buffers in all), and which then drove the rerouted
  wires beyond their limit; ``place9024`` is the flow's own buffer. Which of
  the new wires or loads made each pin's slew was not read.
* Clocks: port skew at ``u_combine/u_sum/word_sums[46]`` (122.7 ps at SS,
  limit 45.2), whose leaf ``clkbuf_leaf_158_core_root_regs`` now hangs behind
  ``wire10070``, a BUFx16f on a 50 fF tree net; and the divider's clock pin
  at 68.0 ps of slew at TT, the long leaf that d827ed5 turns into a trunk.

So the round, which routes cleanly at both levels now, took the top from
setup -24.1 ps, hold -31.5 ps and 19 slew pins to setup -178.0 ps, hold
-36.2 ps and 49 slew pins. The fixes of 4d22ba7 (parasitics in the sessions)
and d827ed5 (clock leaves, clock session) came after this run; a repair
session that sees the slow corner's setup while it repairs hold at the fast
one has not been written.

The project's own checks, hand-off views and reports
---------------------------------------------------

The run went on into its hand-off views, own checks, simulations and reports
at 07:28 and ended at 07:53 with ``make: *** [mk/signoff.mk:9: signoff]
Error 1``, from the failing own checks below; nothing of it was skipped. The
same checks had also been run while the top's sign-off ran, from a second
clone of a530ee3 with this run's build folder as FLOW_DIR, on the same final
databases; both gave the same figures::

  flat timing: FAIL
    func  slow  setup core_clk  -178.0 ps (124 endpoints)    the top's own path above
    func  slow  hold  scan_clk  -254.4 ps (16)               the partitions' lockup latches
    func  fast  hold  core_clk   -36.2 ps (50)
    func  fast  hold  scan_clk  -116.5 ps (15)
    shift slow  hold  scan_clk  -192.7 ps (286)
    shift fast  hold  scan_clk  -164.1 ps (525)
    every loaded driver annotated (3,186 drivers without a load)
  gray bus: PASS (at most 164.9 ps, spread 54.4 ps, in every instance)
  clock tree: FAIL (core_clk 919.8 ps, skew 188.3 ps; cfg_clk 694.3 ps; lanes 151.2 to 152.7 ps, skew at most 7.4 ps)
  utilization: PASS (58.6% and 52.0% at the start)
  slvt share: PASS (gf_chan 23.4%, gf_rx 14.8%, chip 22.1%)
  lane latency: PASS (at most 21.18 core cycles)
  scan enable: PASS, and its failing case fails (SCAN ENABLE FAIL: 2)
  scan shift: SCAN PASS (gf_chan 4 chains, 8,188 scan flops; gf_rx 19 chains, 6,423)
  reset: RESET PASS (RTL and routed netlists, no preset)
  hand-off: manifest: 22 views; read back: gf_rx func SS from the hand-off netlist,
            SPEF, SDC and timing models: setup -178.0 ps, hold 1.2 ps

The manifest names the commit ``a530ee3+modified``: sign-off's --record had
rewritten runs/signoff.csv in the checkout before the views were written.

The clock report by instance (slow corner, ps) shows where core_clk's miss
lies: the partitions' registers span 679.3 to 730.5 ps (skew 37.6 ps within
each), the top's own registers 673.9 to 862.2 ps (188.3 ps)::

  clock       sinks at   sinks insertion  earliest    latest    skew
  core_clk    top         6336     919.8     673.9     862.2   188.3
  core_clk    u_chan0     6027     779.9     692.9     730.5    37.6
  core_clk    u_chan3     6027     765.5     679.3     716.8    37.5

Static drop by partition position (sum of both levels, mV at 0.70 V): at
most 5.57 mV (0.80%) on VSS at u_chan2 against 3%.

By instance, at SS (``build/checks/instances/func_slow.txt``): the top's own
path -178.0 ps; out of u_chan3 -126.0 ps (``corr_hyp[1]`` to the correlation
store's write data) and out of u_chan0 -56.1 ps (``rx_state[1]`` to the
lockstep counters); into u_chan0 -74.0 ps and into u_chan1 -41.7 ps
(``u_detect/u_estimate/message_occasion[3]`` to ``est_occasion[3]``); inside
each partition +49.1 ps. Flat hold inside each partition is +21.2 ps at the
endpoint that the partition's own sign-off reads at -2.4 ps (the flow's
extraction against sign-off's).

What this run closed and what it did not
----------------------------------------

Closed against c47fa11: the whole target ran end to end in one invocation
from a clean checkout (02:22 to 07:53, at 14 threads, with trials beside
it), the ECO route (routing, lvs and parasitics pass at both levels; no net
without a wire), the sdc check, and both levels are
SIGNOFF OPEN rather than FAIL: every miss is on the pending list. Open: the
partition's one hold endpoint (-2.4 ps), the top's setup, hold, slew and
capacitance after its ECO round, the top's port skew and divider clock-pin
slew, flat timing and core_clk insertion through the hierarchy (see
signoff/pending).
