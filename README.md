# gf_rx

gf_rx is the four-panel grant-free multi-beam uplink receiver of an FR2 base station: one 400 MHz carrier at 120 kHz spacing, received from four dual-polarized panels over eight serial lanes. Four channel partitions (gf_chan) align the lanes, correlate the DMRS of 16 occasions against the Gold-sequence hypotheses on four beams and weight the payload by the conjugate channel estimate. The top admits devices on the running joint sum of their energies, sums the four panels' payload, accumulates it over up to eight repetition slots in SRAM and streams it to the PUSCH decoder. It is written in SystemVerilog and implemented in the ASAP7 kit at 1,105.92 MHz with OpenROAD-flow-scripts.

<img src="runs/gf_rx_routed.png" width="480" alt="gf_rx routed: four partitions along the south edge, accumulator macros beside them, correlation macros along the north edge"> <img src="runs/gf_chan_routed.png" width="120" alt="gf_chan routed">

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers and arithmetic in [doc/interface.rst](doc/interface.rst) and each unit in doc/units/. The review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst), what a chip integrator needs in [doc/integration.rst](doc/integration.rst), the runs in [runs/](runs/).

## Targets and results

Release 1.0 (tag v1.0) was cut from one `make signoff` run from a clean checkout of commit c9e6668 (runs/2026-12-23-closing-run.rst). After it, a second whole run from a clean checkout of 6d09342 took the partition through its flow, ECO round, views and sign-off (runs/2026-12-23-whole-run-6d09342.rst); the top of that run was stopped in its first detailed routing, about an hour before the session had to land, since its ECO round and sign-off could not end in time and the machine was needed for the test command. So the figures of **gf_chan come from the run of 6d09342**, those of **gf_rx and of the checks through the hierarchy from the closing run of c9e6668** (runs/signoff.csv holds the rows of both, runs/runs.csv names each). **The design is not signed off**: each miss below stands in signoff/pending with its figure and cause.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off, gf_chan | SIGNOFF PASS | FAIL only on two pending rows that no longer match a failure (electrical and goals pass; rows removed); open slack on one hold endpoint; 24 checks pass, drc, lvs, equiv, gatesim, rtl, mutants, ir and power among them | 6d09342 | open |
| sign-off, gf_rx | SIGNOFF PASS | FAIL: eight stale pending rows and goals; open slack, clocks, electrical, mutants, levels; drc, lvs, macros, routing pass | c9e6668 | open |
| core_clk setup, SS | slack >= 0 | gf_chan +0.4 ps; gf_rx -68.1 ps (partition rx_state to the lockstep); gf_rx at global route of 6d09342 +0.5 ps (the flow's own estimate) | 6d09342 / c9e6668 | gf_chan met; gf_rx open |
| hold, every mode and corner | slack >= 0 | gf_chan -4.4 ps (FF, one endpoint, after the ECO round's reroute); gf_rx -1.8 ps (FF, one endpoint) | 6d09342 / c9e6668 | open |
| flat timing across the hierarchy | setup and hold >= 0 | func SS setup -200.9 ps; scan_in hold at the partitions' latches -422.5 ps; shift hold -270.3 ps (SS), -164.0 ps (FF) | c9e6668 | open |
| clock insertion and skew | core_clk <= 595 ps, skew <= 100 ps; cfg_clk <= 714 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 845.5 ps, skew 197.8 ps; cfg_clk 662.7 ps; lanes 155 to 168 ps, skew at most 14.6 ps | c9e6668 | core_clk open; cfg_clk and lanes met |
| clock-pin slew and port skew | <= 60 ps at TT; <= 45.2 ps | gf_chan 35.5 ps and 13.6 ps; gf_rx one divider pin at 63.7 ps, 97.9 ps at one engine register | 6d09342 / c9e6668 | gf_chan met; gf_rx open |
| throughput | >= 0.64 REs a core cycle and partition | 1.412 | 6d09342 | met |
| lane latency | <= 24 core cycles | at most 21.18 | c9e6668 | met |
| testbench, coverage, mutants | bench passes; 90% lines and branches; mutant bars | gf_chan pass (6d09342); gf_rx bench, coverage and mutants pass on 81f41ac (a function-only sign-off run, 26 of 30 mutants with word_flush) | 6d09342 / 81f41ac | met |
| outline | gf_chan <= 13,860 um2, gf_rx <= 139,100 um2 | gf_chan 13,853 (sign-off); gf_rx 139,085 in the floorplan of 6d09342, not yet judged by sign-off (139,341 in the closing run) | 6d09342 | gf_chan met; gf_rx open |
| utilization at start | 58% and 52% | 58.2% and 52.0% | 6d09342 | met |
| SLVT share | <= 25% | gf_chan 23.0%, gf_rx 14.5%, chip 21.7% | c9e6668 | met |
| static IR drop | 3% per rail, both levels together | gf_chan alone 0.30%; at most 0.75% at a partition position (sum of both levels), gf_rx alone 1.60% | 6d09342 / c9e6668 | met |
| Gray pointer buses | <= 450 ps, spread <= 100 ps | at most 166.0 ps, spread 54.3 ps | c9e6668 | met |
| scan | every chain shifts end to end | all chains of both levels, partition chains through lockup latches | c9e6668 | met |
| reset | no control output unknown after reset | routed netlists pass without a preset (c9e6668); the RTL run passes since 81f41ac (`make reset-sim-rtl`) | c9e6668 / 81f41ac | met |
| DRC, LVS, routing | clean | clean at both levels | 6d09342 / c9e6668 | met |


## Status

Closed: specification, review (R1 to R25), RTL (frozen; since the freeze only changes with a failing check as reason), testbench with mutants and coverage, constraints of both modes, both levels routed with one whole `make signoff` run (c9e6668), hand-off views (`make handoff`), four-instance reports (`make reports`), the integration notes (doc/integration.rst, at the closing run's figures), the ECO round as a stage (it closed the partition's setup, -368.5 to +0.4 ps), the fixed outlines, the partition's core_clk port buffer and the RTL reset simulation.

Open, each in signoff/pending with its figure: one partition hold endpoint at -4.4 ps that the ECO round's full reroute moved, everything of the top that the stopped run did not reach (its setup, hold, clock and slew residues, its outline under sign-off), flat timing and core_clk insertion through the hierarchy.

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
