A finishing step by threshold-flavor swaps (trial of 2026-12-26)
================================================================

The ECO round left the top of the run of f415800 with hold -0.1 ps on one
endpoint at FF and one pin 11.5 ps over the slew limit at SS
(runs/2026-12-25-run-f415800.rst). The round's route session routes every
signal net again from a new global route, so a second round would move the
repaired paths again by several ps, and a round that keeps the untouched
wires was left undecided (runs/2026-12-25-finishing-round.rst). The cells of
the kit's three threshold flavors share their outline and pins (their LEF
views differ only in the implant layers of the obstructions, compared for all
212 cells), so a swap between flavors moves no cell and no wire, and
sign-off's own parasitics stay valid after it.

The step
--------

scripts/eco_vt_finish.tcl is one session a mode, with SS and FF loaded and
timed with the constraints and parasitics that sign-off's timing check wrote
for that mode (FF's constraints for both corners). It mends, in this order:
hold misses at FF (under a 2 ps margin) by slower flavors on the data path's
cells, the cell with the most setup to spare first; setup misses at SS by
faster flavors, the cell with the most hold to spare first; and pins over
the slew limit at SS by a faster flavor on the net's driver. A swap stays
only if its endpoint's slack grows, every path through the cell keeps 10 ps
of setup or 2 ps of hold (the other kind), and no worst slack, slew count or
capacitance count gets worse. Cells that drive a clock net and clock gates
are left alone. Hold on paths that a generated clock launches or captures is
not judged, since with two corners loaded a generated clock takes the slow
corner's latency up to its divider (scripts/eco_repair.tcl); such a miss
would stay for sign-off to show. The session stops mending after 20 minutes.

mk/flow.mk runs it after each level's ECO round (``make finish-chan``,
``make finish-rx``, and inside ``make signoff``): sign-off's timing check
reads the routed level again, each mode with a setup, hold or slew miss at
SS or FF gets a session, and the final report follows any swap; a failed
session puts the database from before the step back and fails make signoff
at its end. Misses at TT are listed, not mended.

Trial on the partition
----------------------

Input: the partition of the whole run of 2de58bf before its ECO round (its
database 6_1_fill.before.odb and the round's probe, sign-off's timing check
of that database). Sign-off had read hold -3.515 ps at FF on 3 endpoints
(u_weight/g_polarization[1].e_q[9] to u_chan_est/g_entry[2].stored[11] on
its scan input), 6 pins over the slew limit at SS (worst
u_lanes/u_lane0/place5870/A, 0.324 ns) and setup -371.6 ps at SS on the
lane and estimate input ports.

A session for hold and slew alone (FINISH_KINDS = hold slew) logged::

  finish func before: setup -0.3655 ns at SS, hold -0.0035 ns at FF, 6 slew and 0 capacitance violations
  finish: u_weight/g_polarization[1].e_q[9]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
  finish: scan_in_buffer_1 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
  finish: scan_in_buffer_0 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
  finish: scan_in_buffer_3 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
  finish: u_weight/g_polarization[1].e_i[11]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
  finish: scan_in_buffer_2 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
  finish: u_weight/g_polarization[1].e_i[13]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
  finish: u_lanes/u_lane0/_06331_ NOR2x2_ASAP7_75t_R -> NOR2x2_ASAP7_75t_L
  finish func after: setup -0.3655 ns at SS, hold 0.0019 ns at FF, 0 slew and 0 capacitance violations
  finish func: 8 cells changed flavor

The flow's final report of that database, then sign-off's timing check
(``signoff run signoff/gf_chan.toml --only timing``) on it::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        40 of 42 items passed
        fail setup/func/SS: -0.37157 ns (at least 0), wgt_est_data[28] to est_data[28]$_DFF_P_/D; 96 of 16235 endpoints miss
        fail setup/func/TT: -0.11929 ns ...
  figures: ... setup_slack_ns=-0.37157 hold_slack_ns=0.001898 ...

So sign-off read hold +1.898 ps, the session's own figure, and no slew pin;
setup was left as it was, since that session did not mend it (the round
itself mends those port paths with buffers). The session's SS reading of the
worst port path was 6.1 ps better than sign-off's (-365.5 against
-371.6 ps), since FF's constraints place the port budgets on other reference
pins; hence the 10 ps setup margin.

An earlier session that also mended setup on this database swapped 337
cells in 15 minutes (hold buffers on the input ports, RVT to LVT) and was
stopped by hand; with a 4-minute budget it swapped 50 and took the worst
port path from -365.5 to -329.6 ps. The step is meant for the last few misses
after the round, not for misses of that size; hence its time budget.

Trial on the top, in place of the round
---------------------------------------

The top of the whole run of 2de58bf reached its ECO probe with setup
-1.3 ps on 2 endpoints, hold -8.2 ps on 20 endpoints at FF and no slew pin
(runs/2026-12-26-run-2de58bf.rst). On a copy of that routed database (the
round's 6_1_fill.before.odb), the step's sessions ran with the probe as
their timing, by hand, beside the run's own round::

  finish func before: setup -0.0013 ns at SS, hold -0.0082 ns at FF, 0 slew and 0 capacitance violations
  finish: hold at u_combine/u_odd/g_saturate[0].total[3]$_DFF_P_/SI (0.9 ps): no swap of its 3 cells (SDFHx1_ASAP7_75t_L, BUFx2_ASAP7_75t_R, HB4xp67_ASAP7_75t_R) kept
  finish func after: setup 0.0001 ns at SS, hold 0.0007 ns at FF, 0 slew and 0 capacitance violations
  finish func: 20 cells changed flavor
  finish shift before: setup 1.6712 ns at SS, hold 0.0023 ns at FF, 0 slew and 0 capacitance violations
  finish shift: 0 cells changed flavor

Seventeen of the 20 swaps put launching flops from LVT to RVT (mostly
u_combine/u_output/fifo_data_q, u_combine/u_sum/word_sums and
u_combine/u_output/read_address), two slowed gates on hold paths
(u_combine/u_odd/_5847_ INVx8 LVT to RVT, u_combine/u_odd/_4312_ OA211x2
SLVT to LVT) and one sped the setup path (u_combine/u_even/place8771 BUFx3
LVT to SLVT). After the flow's final report of that database, sign-off's
timing check read::

  PASS  parasitics, corners, exceptions, clocks, constrained, sdc
  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row gf_rx:electrical: remove the row
  FAIL  slack        45 of 46 items passed
        fail pending/*: nothing fails under the pending row gf_rx:slack: remove the row
  figures: period_ns=0.9042 setup_slack_ns=0.000106 hold_slack_ns=0.000722 timed_endpoints=28194 ...

that is, setup +0.106 ps and hold +0.722 ps, the session's own figures, and
no slew or capacitance pin: every slack and electrical item passes, with
no cell moved and no wire changed after the routing of the run. The margins
are thin (a fraction of a ps), and the sequence was run by hand: the flow
of make signoff still runs the round first, whose route session routes
every signal net again, and then this step. The run's own round had not
ended when the run was stopped (runs/2026-12-26-run-2de58bf.rst).

The flow's GDS step then wrote that copy's GDS, and the whole sign-off of
gf_rx ran on it (``signoff run signoff/gf_rx.toml --record`` in a clean
clone of 08a2142 whose pending list had the rows gf_rx:slack and
gf_rx:electrical taken out, with the run's partition as chan_flow). In the
lines that had come when this was written (16:03, 1,456 s in)::

  OPEN  size         1 of 2 items passed
        fail cells: 33500 cells (at most 24750), buffers and ties aside; 16500 planned [open: ...]
  PASS  lock, design, placement, structure, bench, coverage, equiv, grid, parasitics,
        electrical (13 of 13), slack (45 of 45), corners, crossings, macros, gatesim, power, rtl,
        exceptions, clocks, constrained, sdc, lvs, ir (by 2,158 s, 16:13)

drc, routing, mutants, levels and goals had not ended at 16:13, when the
session's work was landed, so no verdict was read;

slack and electrical pass in the whole sign-off as well. This copy is a
by-hand sequence, not the flow of make signoff.
