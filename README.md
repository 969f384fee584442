# gf_rx

gf_rx is the four-panel grant-free multi-beam uplink receiver of an FR2 base station: one 400 MHz carrier at 120 kHz spacing, received from four dual-polarized panels over eight serial lanes. Four channel partitions (gf_chan) align the lanes, correlate the DMRS of 16 occasions against the Gold-sequence hypotheses on four beams and weight the payload by the conjugate channel estimate. The top admits devices on the running joint sum of their energies, sums the four panels' payload, accumulates it over up to eight repetition slots in SRAM and streams it to the PUSCH decoder. It is written in SystemVerilog and implemented in the ASAP7 kit at 1,105.92 MHz with OpenROAD-flow-scripts.

<img src="runs/gf_rx_routed.png" width="480" alt="gf_rx routed: four partitions along the south edge, accumulator macros beside them, correlation macros along the north edge"> <img src="runs/gf_chan_routed.png" width="120" alt="gf_chan routed">

The top's picture is from the continued run of b1e7f9a (runs/2026-12-25-top-eco-margin.rst), the partition's from the run of a882e62, each after its level's ECO round (scripts/layout_image.tcl).

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers and arithmetic in [doc/interface.rst](doc/interface.rst) and each unit in doc/units/. The review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst), what a chip integrator needs in [doc/integration.rst](doc/integration.rst), the runs in [runs/](runs/).

## Targets and results

Release 1.0 (tag v1.0) was cut from one `make signoff` run from a clean checkout of commit c9e6668 (runs/2026-12-23-closing-run.rst). The latest whole runs from a clean checkout are those of **a882e62** (runs/2026-12-24-run-a882e62.rst) and **f0bba31** (runs/2026-12-25-run-f0bba31.rst), each of which gave **SIGNOFF PASS at gf_chan** (27 checks, the same figures); the run of f0bba31 routed the top (57 minutes, no violation) and its ECO round (44 minutes, no violation), and sign-off's timing check on a copy of its final database read setup -28.6 ps (13 endpoints at dec_ready), hold -19.7 ps at FF (8) and 1 slew pin at SS; its own sign-off of gf_rx, the own checks and the reports had not ended when these figures were written, so the table's gf_rx figures stay those of the continued run of b1e7f9a. The latest top is that of the **continued run of b1e7f9a** (runs/2026-12-25-top-eco-margin.rst): the partition of the run of a882e62 and the top that the port-skew trial of b1e7f9a placed and routed, taken through the ECO round with the 45 ps setup margin of ccb6d97, sign-off, the hand-off views, the own checks and the reports by `make signoff` in that build folder. It is not one invocation from a clean checkout. There gf_chan gave SIGNOFF PASS again and gf_rx **SIGNOFF FAIL** on clocks only through the stale pending row gf_rx:clocks (every clocks item passed, and the row is removed), and open on slack (hold -1.7 ps on two endpoints) and electrical (10 slew pins), every other check passing. Rows marked a530ee3 come from the last run whose own checks and reports ended before that. **The design is not signed off at gf_rx**: each miss below stands in signoff/pending with its figure and cause.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off, gf_chan | SIGNOFF PASS | SIGNOFF PASS, 27 checks, from one `make signoff` invocation on a clean checkout of a882e62, again in the continued run of b1e7f9a, and from one invocation on a clean checkout of f0bba31 | a882e62, b1e7f9a continued, f0bba31 | closed |
| sign-off, gf_rx | SIGNOFF PASS | open: slack (hold), electrical; clocks passes every item (it failed only on the stale pending row, now removed); lock, size, design, structure, placement, bench, equiv, coverage, grid, parasitics, corners, crossings, macros, gatesim, power, exceptions, constrained, sdc, rtl, mutants, ir, lvs, routing, levels, goals pass; drc clean on the 287 of 1,431 windows that sign-off draws | b1e7f9a continued | open |
| core_clk setup, SS | slack >= 0 | gf_chan +6.7 ps; gf_rx +10.5 ps (dec_ready to u_combine/u_output/dec_data[75]; -46.8 ps before the ECO round, whose slow session repairs to a 45 ps margin) | a882e62, b1e7f9a continued | met |
| hold, every mode and corner | slack >= 0 | gf_chan +4.3 ps; gf_rx -1.7 ps at FF on 2 endpoints in u_detect/u_admission (func and shift), after the ECO round's reroute | a882e62, b1e7f9a continued | gf_chan met; gf_rx open |
| slew and capacitance | 320 ps, Liberty's capacitance | gf_chan met; gf_rx 10 pins up to 0.406 ns at SS, 1 at TT and 1 at FF (26 before the ECO round; the reroute moves nets between layers), capacitance met | a882e62, b1e7f9a continued | gf_chan met; gf_rx slew open |
| flat timing across the hierarchy | setup and hold >= 0 | func SS setup +13.1 ps; func FF hold -1.7 ps (sign-off's two endpoints); scan_clk hold at the lockup latches +149.2 ps (SS) with the scan_in budgets of b9e72df (-248.7 ps with the older ones); shift hold -191.1 ps (SS, 55 endpoints) and -127.2 ps (FF, 78) at top flops behind the scan_clk skew; every loaded driver annotated | b1e7f9a continued (checked again at 5244d46) | open |
| clock insertion and skew | core_clk <= 595 ps, skew <= 100 ps; cfg_clk <= 714 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 864.2 ps, skew 161.6 ps; cfg_clk 703.6 ps; lanes 151.4 to 152.0 ps, skew at most 7.8 ps; with the top's clock gates cloned (4aa7c2a) the top's latest sink at global route came at 726.3 ps against 922.3 ps on the placed top of f0bba31 (an estimate, not routed) | b1e7f9a continued; f0bba31 trial | core_clk open; cfg_clk and lanes met |
| clock-pin slew and port skew | <= 60 ps at TT; <= 45.2 ps | gf_chan met; gf_rx clock-pin slew 21.3 ps at TT, core_clk port skew 31.9 ps at SS (0 of 139 port registers over; chain ends at decoder registers since b1e7f9a) | a882e62, b1e7f9a continued | met |
| throughput | >= 0.64 REs a core cycle and partition | 1.412 | a530ee3 | met |
| lane latency | <= 24 core cycles | at most 21.18 | b1e7f9a continued | met |
| testbench, coverage, mutants | bench passes; 90% lines and branches; mutant bars | both levels pass (bench, coverage and mutants checks of sign-off); gf_chan 97.0% lines, 95.2% branches, mutants 90%; gf_rx 98.0%, 97.0%, 86.7% | a4a355e (percentages a530ee3) | met |
| outline | gf_chan <= 13,860 um2, gf_rx <= 139,100 um2 | gf_chan 13,853; gf_rx 139,085 | a530ee3 | met |
| utilization at start | 58% and 52% | 58.6% and 52.0% | a530ee3 | met |
| SLVT share | <= 25% | gf_chan 23.4%, gf_rx 15.3%, chip 22.3% | b1e7f9a continued | met |
| static IR drop | 3% per rail, both levels together | at most 0.80% at a partition position as a sum of both levels (5.58 mV on VSS at u_chan2) | b1e7f9a continued | met |
| Gray pointer buses | <= 450 ps, spread <= 100 ps | at most 165.5 ps, spread 56.9 ps | b1e7f9a continued | met |
| scan | every chain shifts end to end | 19 chains of the top through the four partitions (their chains through lockup latches), the top's core_clk chains 16 and 17 of 3,162 flops ending at decoder registers | b1e7f9a continued | met |
| reset | no control output unknown after reset | RTL and routed netlists pass without a preset | b1e7f9a continued | met |
| DRC, LVS, routing | clean | gf_chan clean; gf_rx lvs and routing clean, drc clean on the 287 of 1,431 windows that sign-off draws | a882e62, b1e7f9a continued | met |


## Status

Closed: specification, review (R1 to R25), RTL (frozen; since the freeze only changes with a failing check as reason), testbench with mutants and coverage, constraints of both modes, both levels routed with one whole `make signoff` run, hand-off views and reports included (c9e6668, and again a530ee3), hand-off views (`make handoff`), four-instance reports (`make reports`, last at the continued run of b1e7f9a), the integration notes (doc/integration.rst, at the closing run's figures), the fixed outlines, the ECO round's route (clean at both levels), **gf_chan sign-off (SIGNOFF PASS from one `make signoff` invocation on a clean checkout of a882e62)**, DRC, LVS and routing at both levels, scan and reset simulations, the top's port skew (core_clk 31.9 ps after the ECO round, with the chain ends of b1e7f9a), the top's setup (+10.5 ps), cfg_clk insertion (703.6 ps).

Open, each in signoff/pending with its figure: the top's hold (-1.7 ps on two endpoints) and ten slew pins after its ECO round, whose route session routed every net again and so moved clock trunks and signal nets between layers (its setup margin of 45 ps closed setup). The trials of runs/2026-12-25-eco-wires-trunk-width.rst found that wider repair margins (40% of slew, 12 ps of hold) and keeping every untouched net's wire (DRT-1231 again) fail; the route session now keeps the wires of the untouched clock nets alone (460e1e8), which in a trial on a copy of the continued run gave setup +7.8 ps and hold +4.8 ps at sign-off's timing check (every slack item passing) and 4 slew pins at SS; the whole run of f0bba31 did not repeat that (setup -28.6 ps, hold -19.7 ps, 1 slew pin after its round). Flat hold in mode shift behind the scan_clk skew between the partitions (the scan_clk trunk of 87aa42a is in the flow, not yet routed); core_clk insertion and skew through the hierarchy (the trunk's double width of 87aa42a is not a width that the kit's table allows and its trial's route kept 162 violations on the trunk nets; at double spacing, 9db5c09, the partition pins come at 323 to 353 ps at global route, and the table's next widths overflowed global route; the partition's delay chains remain, and the u_even gated branch is the subject of the gate clones below). The whole run started in a clean checkout of f817ba5 (brought to 460e1e8) ended with the previous session before its top was placed; the whole run of f0bba31 (runs/2026-12-25-run-f0bba31.rst) repeated the partition's sign-off exactly and had routed the top when these figures were written. Its tree step showed the top's registers 84 ps after the partition leaves, behind five delay buffers that the tree builder had inserted to match the gated net of u_combine/u_even (854 registers over 114 um); cloning the top's clock gates for each 50 um of their registers' stretch (4aa7c2a) took the top's latest sink at global route from 922.3 to 726.3 ps on a copy of that run (runs/2026-12-25-gate-clones.rst), and the floorplan now places core_clk and scan_clk level with the partitions' north edge, which brought every sink about 28.5 ps earlier at the tree step of a trial; a later whole run must confirm both.

## Use

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which is the only judge of sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the flow of gf_chan through global placement, `signoff run --early` at both levels and the floorplan check |
| `make model` | the Murphi models of the lane protocol |
| `make place` | both levels through global placement |
| `make gds-chan gds-rx views-chan` | each level to GDS, and the partition's timing views from its routed database |
| `make signoff` | both levels to GDS, `signoff run` at both levels (recorded in runs/signoff.csv), the hand-off views, the project's own checks and the four-instance reports; `FLOW_DIR` names the build folder |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC of both levels with a manifest, in build/handoff; `HANDOFF_FROM` names the flow folder to read |
| `make reports` | timing, Gray buses, clock insertion and static drop across u_chan0 to u_chan3, in build/reports, from the checks' flat sessions and the sign-off runs |
| `make checks`, `make checks-fail` | the project's own checks on the final databases, and their failing cases |
| `make scan-sim reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make units` | the unit benches |
| `make ir-chan ir-rx` | static IR drop of the placed levels with estimated activity |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

Build results go to build/, which may be a link to a cache folder.
