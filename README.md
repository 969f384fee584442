# gf_rx

gf_rx is the four-panel grant-free multi-beam uplink receiver of an FR2 base station: one 400 MHz carrier at 120 kHz spacing, received from four dual-polarized panels over eight serial lanes. Four channel partitions (gf_chan) align the lanes, correlate the DMRS of 16 occasions against the Gold-sequence hypotheses on four beams and weight the payload by the conjugate channel estimate. The top admits devices on the running joint sum of their energies, sums the four panels' payload, accumulates it over up to eight repetition slots in SRAM and streams it to the PUSCH decoder. It is written in SystemVerilog and implemented in the ASAP7 kit at 1,105.92 MHz with OpenROAD-flow-scripts.

<img src="runs/gf_rx_routed.png" width="480" alt="gf_rx routed: four partitions along the south edge, accumulator macros beside them, correlation macros along the north edge"> <img src="runs/gf_chan_routed.png" width="120" alt="gf_chan routed">

Both pictures are from the run of a882e62, after each level's ECO round (scripts/layout_image.tcl).

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers and arithmetic in [doc/interface.rst](doc/interface.rst) and each unit in doc/units/. The review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst), what a chip integrator needs in [doc/integration.rst](doc/integration.rst), the runs in [runs/](runs/).

## Targets and results

Release 1.0 (tag v1.0) was cut from one `make signoff` run from a clean checkout of commit c9e6668 (runs/2026-12-23-closing-run.rst). The latest run is that of **a882e62** (runs/2026-12-24-run-a882e62.rst): `make signoff` from a clean checkout into an empty build folder, which gave **SIGNOFF PASS at gf_chan** (27 checks) and stopped after the top's tree at the end of a session; the same checkout, brought to 3775f0f (later commits change no flow input), and the same build folder then ran `make signoff` again, which by its inputs' checksums went on from the top's global route, signed the partition again (PASS) and routed, repaired and signed the top: **SIGNOFF OPEN at gf_rx** on slack (setup -41.9 ps), electrical (5 slew pins) and clocks (port skew 72.7 ps), every other check passing. Its own checks and hand-off views ran after the sign-off (the record gives their lines). The rows marked a530ee3 come from the last run whose own checks and reports ended. **The design is not signed off at gf_rx**: each miss below stands in signoff/pending with its figure and cause.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off, gf_chan | SIGNOFF PASS | SIGNOFF PASS, 27 checks, from one `make signoff` invocation on a clean checkout, and again at 3775f0f in the continued run (also in the run of a4a355e) | a882e62 | closed |
| sign-off, gf_rx | SIGNOFF PASS | open: slack, clocks, electrical; lock, size, design, structure, placement, bench, equiv, coverage, grid, parasitics, corners, crossings, macros, gatesim, power, exceptions, constrained, sdc, rtl, mutants, ir, lvs, routing pass; drc clean on the 287 of 1,431 windows that sign-off draws | a882e62 | open |
| core_clk setup, SS | slack >= 0 | gf_chan +6.7 ps; gf_rx -41.9 ps (37 endpoints, u_chan0/rx_state[1] to u_lockstep/rx_skip[0]; -24.9 ps before the ECO round, whose reroute cost 42 ps) | a882e62 | gf_chan met; gf_rx open |
| hold, every mode and corner | slack >= 0 | gf_chan +4.3 ps; gf_rx met in every mode and corner after the ECO round (-6.2 ps before it) | a882e62 | met |
| slew and capacitance | 320 ps, Liberty's capacitance | gf_chan met; gf_rx 5 pins up to 0.378 ns at SS and 1 at TT (22 before the ECO round), capacitance met | a882e62 | gf_chan met; gf_rx slew open |
| flat timing across the hierarchy | setup and hold >= 0 | func SS setup -68.5 ps (44 endpoints), func core_clk hold met, scan_clk hold at the lockup latches -276.5 ps (func SS), shift hold -222.2 ps (SS) and -147.1 ps (FF); every loaded driver annotated | a882e62 | open |
| clock insertion and skew | core_clk <= 595 ps, skew <= 100 ps; cfg_clk <= 714 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 909.4 ps, skew 164.5 ps; cfg_clk 744.1 ps (694.3 in a530ee3, cause not read); lanes 151.4 to 152.0 ps, skew at most 7.8 ps | a882e62 | core_clk and cfg_clk open; lanes met |
| clock-pin slew and port skew | <= 60 ps at TT; <= 45.2 ps | gf_chan met; gf_rx clock-pin slew met, port skew 72.7 ps at u_combine/u_even/add_old_q[110], the head of scan chain 16 (fix after this run: chain ends at decoder registers, divider off the chains; its routed trial top, before an ECO round, passes every clocks item with port skew 34.9 ps; not yet through a whole run, runs/2026-12-24-port-skew-chain-ends.rst) | a882e62 | gf_chan met; gf_rx port skew open |
| throughput | >= 0.64 REs a core cycle and partition | 1.412 | a530ee3 | met |
| lane latency | <= 24 core cycles | at most 21.18 | a530ee3 | met |
| testbench, coverage, mutants | bench passes; 90% lines and branches; mutant bars | both levels pass (bench, coverage and mutants checks of sign-off); gf_chan 97.0% lines, 95.2% branches, mutants 90%; gf_rx 98.0%, 97.0%, 86.7% | a4a355e (percentages a530ee3) | met |
| outline | gf_chan <= 13,860 um2, gf_rx <= 139,100 um2 | gf_chan 13,853; gf_rx 139,085 | a530ee3 | met |
| utilization at start | 58% and 52% | 58.6% and 52.0% | a530ee3 | met |
| SLVT share | <= 25% | gf_chan 23.4%, gf_rx 14.8%, chip 22.1% | a530ee3 | met |
| static IR drop | 3% per rail, both levels together | gf_chan alone 0.30%, gf_rx alone 1.61% (sign-off); at most 0.80% at a partition position as a sum of both levels | a530ee3 | met |
| Gray pointer buses | <= 450 ps, spread <= 100 ps | at most 164.9 ps, spread 54.4 ps | a530ee3 | met |
| scan | every chain shifts end to end | gf_chan 4 chains (8,188 scan flops), gf_rx 19 chains (6,423), partition chains through lockup latches | a530ee3 | met |
| reset | no control output unknown after reset | RTL and routed netlists pass without a preset | a530ee3 | met |
| DRC, LVS, routing | clean | gf_chan clean; gf_rx lvs and routing clean, drc clean on the 287 of 1,431 windows that sign-off draws | a882e62 | met |


## Status

Closed: specification, review (R1 to R25), RTL (frozen; since the freeze only changes with a failing check as reason), testbench with mutants and coverage, constraints of both modes, both levels routed with one whole `make signoff` run, hand-off views and reports included (c9e6668, and again a530ee3), hand-off views (`make handoff`), four-instance reports (`make reports`), the integration notes (doc/integration.rst, at the closing run's figures), the fixed outlines, the ECO round's route (clean at both levels), **gf_chan sign-off (SIGNOFF PASS from one `make signoff` invocation on a clean checkout of a882e62)**, DRC, LVS and routing at both levels, scan and reset simulations.

Open, each in signoff/pending with its figure: the top's setup (-41.9 ps) and five slew pins after its ECO round, whose sessions repair to no margin while the reroute costs 42 to 52 ps; the top's port skew at the head of a core_clk scan chain in the gated branch of u_combine/u_even (the fix, chain ends at decoder registers and the divider off the chains, is in the flow from b1e7f9a; on its routed trial top, before an ECO round, port skew was 34.9 ps and every clocks item passed, but it has not been through a whole run); flat timing, and core_clk and cfg_clk insertion through the hierarchy.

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
