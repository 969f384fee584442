# gf_rx

gf_rx is the four-panel grant-free multi-beam uplink receiver of an FR2 base station: one 400 MHz carrier at 120 kHz spacing, received from four dual-polarized panels over eight serial lanes. Four channel partitions (gf_chan) align the lanes, correlate the DMRS of 16 occasions against the Gold-sequence hypotheses on four beams and weight the payload by the conjugate channel estimate. The top admits devices on the running joint sum of their energies, sums the four panels' payload, accumulates it over up to eight repetition slots in SRAM and streams it to the PUSCH decoder. It is written in SystemVerilog and implemented in the ASAP7 kit at 1,105.92 MHz with OpenROAD-flow-scripts.

<img src="runs/gf_rx_routed.png" width="480" alt="gf_rx routed: four partitions along the south edge, accumulator macros beside them, correlation macros along the north edge"> <img src="runs/gf_chan_routed.png" width="120" alt="gf_chan routed">

The routed top is from the run of c47fa11 (before its ECO round, which stopped), the routed partition from the run of 6d09342.

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers and arithmetic in [doc/interface.rst](doc/interface.rst) and each unit in doc/units/. The review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst), what a chip integrator needs in [doc/integration.rst](doc/integration.rst), the runs in [runs/](runs/).

## Targets and results

Release 1.0 (tag v1.0) was cut from one `make signoff` run from a clean checkout of commit c9e6668 (runs/2026-12-23-closing-run.rst). The latest whole run, from a clean checkout of **c47fa11** into an empty build folder (runs/2026-12-23-whole-run-c47fa11.rst), gave both levels' sign-off; its checkout was moved to 38efec0 before the top's ECO round, which made it redo the partition's round during its checks, so it was stopped before its hand-off views, simulations and reports, and its own-check figures read a partition in the middle of that rebuild. The table gives each figure with the run that made it: c47fa11 for both sign-off runs, the flat and clock checks marked as read during that rebuild, 6d09342 and c9e6668 where this run has no clean figure. **The design is not signed off**: each miss below stands in signoff/pending with its figure and cause.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off, gf_chan | SIGNOFF PASS | FAIL on routing, lvs and parasitics (29 nets that the ECO route of c47fa11 left open; the route session has changed since), open slack (one hold endpoint); 23 checks pass, drc, equiv, gatesim, rtl, mutants, electrical, clocks, ir and power among them | c47fa11 | open |
| sign-off, gf_rx | SIGNOFF PASS | FAIL on sdc (the scan_in window of c47fa11, reverted in bd41655) and a stale goals row (the outline is met); open slack, clocks, electrical, levels; drc, lvs, routing, rtl, mutants, gatesim, ir, power and macros pass | c47fa11 | open |
| core_clk setup, SS | slack >= 0 | gf_chan +3.5 ps; gf_rx -40.4 ps (40 endpoints, the top's lockstep logic), the ECO round having stopped on DRT-1231 | c47fa11 | gf_chan met; gf_rx open |
| hold, every mode and corner | slack >= 0 | gf_chan -1.9 ps (FF, one endpoint); gf_rx -16.1 ps (FF, 18 endpoints) | c47fa11 | open |
| flat timing across the hierarchy | setup and hold >= 0 | func SS setup -40.5 ps, func FF hold -16.1 ps, shift hold -149.7 ps (SS) and -120.9 ps (FF), scan_in hold met with the window that sign-off refuses; read during the partition's rebuild, 116 drivers unannotated | c47fa11 (estimate) | open |
| clock insertion and skew | core_clk <= 595 ps, skew <= 100 ps; cfg_clk <= 714 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 874.3 ps, skew 156.1 ps; cfg_clk 695.8 ps; lanes 151 to 152 ps, skew at most 7.2 ps | c47fa11 (estimate) | core_clk open; cfg_clk and lanes met |
| clock-pin slew and port skew | <= 60 ps at TT; <= 45.2 ps | gf_chan 32.8 ps and met; gf_rx 108.4 ps at 3 pins, 62.4 to 65.3 ps at one engine register | c47fa11 | gf_chan met; gf_rx open |
| throughput | >= 0.64 REs a core cycle and partition | 1.412 | c47fa11 | met |
| lane latency | <= 24 core cycles | at most 21.18 | c9e6668 | met |
| testbench, coverage, mutants | bench passes; 90% lines and branches; mutant bars | both levels pass: gf_chan 97.0% lines, 95.2% branches, mutants 90%; gf_rx 98.0%, 97.0%, 86.7% | c47fa11 | met |
| outline | gf_chan <= 13,860 um2, gf_rx <= 139,100 um2 | gf_chan 13,853; gf_rx 139,085 | c47fa11 | met |
| utilization at start | 58% and 52% | 58.6% and 52.0% | c47fa11 | met |
| SLVT share | <= 25% | gf_chan 23.0%, gf_rx 14.5%, chip 21.7% | c9e6668 | met |
| static IR drop | 3% per rail, both levels together | gf_chan alone 0.30%, gf_rx alone 1.61% (sign-off); at most 0.75% at a partition position as a sum of both levels | c47fa11 / c9e6668 | met |
| Gray pointer buses | <= 450 ps, spread <= 100 ps | at most 163.5 ps, spread 53.6 ps | c47fa11 (estimate) | met |
| scan | every chain shifts end to end | all chains of both levels, partition chains through lockup latches | c9e6668 | met |
| reset | no control output unknown after reset | routed netlists pass without a preset (c9e6668); the RTL run passes since 81f41ac (`make reset-sim-rtl`) | c9e6668 / 81f41ac | met |
| DRC, LVS, routing | clean | gf_rx clean; gf_chan DRC clean, 29 open nets from the ECO route | c47fa11 | gf_rx met; gf_chan open |


## Status

Closed: specification, review (R1 to R25), RTL (frozen; since the freeze only changes with a failing check as reason), testbench with mutants and coverage, constraints of both modes, both levels routed with one whole `make signoff` run (c9e6668), hand-off views (`make handoff`), four-instance reports (`make reports`), the integration notes (doc/integration.rst, at the closing run's figures), the fixed outlines (both met under sign-off in c47fa11), the partition's core_clk port buffer and the RTL reset simulation.

Open, each in signoff/pending with its figure: the ECO round's route (three incremental versions failed in the run of c47fa11; the committed one routes every net from a new global route, as in 6d09342, and has not run since), the partition's last hold endpoint, the top's setup, hold, slew and clock residues that the round would repair, flat timing and core_clk insertion through the hierarchy.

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
