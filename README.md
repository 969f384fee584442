# gf_rx

gf_rx is the four-panel grant-free multi-beam uplink receiver of an FR2 base station: one 400 MHz carrier at 120 kHz spacing, received from four dual-polarized panels over eight serial lanes. Four channel partitions (gf_chan) align the lanes, correlate the DMRS of 16 occasions against the Gold-sequence hypotheses on four beams and weight the payload by the conjugate channel estimate. The top admits devices on the running joint sum of their energies, sums the four panels' payload, accumulates it over up to eight repetition slots in SRAM and streams it to the PUSCH decoder. It is written in SystemVerilog and implemented in the ASAP7 kit at 1,105.92 MHz with OpenROAD-flow-scripts.

<img src="runs/gf_rx_routed.png" width="480" alt="gf_rx routed: four partitions along the south edge, accumulator macros beside them, correlation macros along the north edge"> <img src="runs/gf_chan_routed.png" width="120" alt="gf_chan routed">

Both pictures are from the run of 84e706f (runs/2026-12-26-run-84e706f.rst), drawn from the final databases by scripts/layout_image.tcl.

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers and arithmetic in [doc/interface.rst](doc/interface.rst) and each unit in doc/units/. The review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst), what a chip integrator needs in [doc/integration.rst](doc/integration.rst), the runs in [runs/](runs/).

## Targets and results

The figures come from `make signoff NUM_CORES=12` at commit 84e706f, run over the kept build folder of the whole run of 2de58bf (runs/2026-12-26-run-84e706f.rst). Synthesis, placement, clock tree and routing of both levels are that run's, which built them from an empty folder. This run redid the top's final stage with its finishing step and ECO round, the GDS, both sign-off runs, the hand-off views, the own checks and the reports. Its checkout was moved to 9f8aa2e, which changes pending rows and documents only, before the top's sign-off began. Release 1.0 (tag v1.0) was cut earlier from the closing run of c9e6668 (runs/2026-12-23-closing-run.rst).

**The design is signed off at neither level.** Both levels fail sign-off's size check alone. gf_chan gives SIGNOFF OPEN with 26 checks passing, and gf_rx gives SIGNOFF OPEN with 27 passing, its levels check open only because the partition's verdict is OPEN. The top meets setup, hold, slew and capacitance at every corner and mode in sign-off's timing. Of the project's own checks, flat timing in mode func and the core_clk tree miss their targets, so the run's `make signoff` ended with an error. Every miss stands in signoff/pending with its figure, cause and attempts.

| target | specification | measured | state |
|---|---|---|---|
| sign-off, gf_chan | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, size open | open (size) |
| sign-off, gf_rx | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, size open, levels open with the partition's verdict | open (size) |
| cells, gf_chan | about 26,000 a partition (sign-off's bar 39,000 logic cells, buffers and ties aside) | 51,485 logic cells synthesized (58,010 in all, 8,217 flops) | open |
| cells, gf_rx's own | about 16,500 (sign-off's bar 24,750 logic cells) | 33,500 logic cells synthesized (36,578 in all, 6,428 flops) | open |
| cells, in all | about 120,500 placed | 268,618 synthesized (239,440 logic cells), the four partitions and the top's own | open |
| core_clk setup, SS | slack >= 0 | gf_chan +3.7 ps, gf_rx +0.1 ps | met |
| hold, every mode and corner | slack >= 0 | gf_chan +5.8 ps, gf_rx +0.7 ps | met |
| slew and capacitance | 320 ps, Liberty's capacitance | no pin over either limit at either level | met |
| flat timing across the hierarchy | setup and hold >= 0 | func: setup -29.8 ps at SS (31 endpoints, u_chan0/u_lanes/u_deskew/rx_state[1] to u_lockstep/rx_pop[0]), hold +15.5 ps at SS and +0.7 ps at FF; shift: hold +24.9 ps at SS and +2.3 ps at FF | func setup open; func hold and shift met |
| clock insertion and skew | core_clk <= 595 ps, skew <= 100 ps; cfg_clk <= 714 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 719.4 ps with 124.3 ps of skew at SS (462.9 ps and 90.4 ps at FF); cfg_clk 606.7 ps; lanes 151.5 to 152.2 ps, skew at most 7.2 ps | core_clk open; cfg_clk and lanes met |
| clock-pin slew and port skew | <= 60 ps at TT; <= 45.2 ps | sign-off's clocks check passes at both levels | met |
| throughput | >= 0.64 REs a core cycle and partition | 1.412 | met |
| lane latency | <= 24 core cycles | at most 21.18 | met |
| testbench, coverage, mutants | bench passes; 90% lines and branches; mutant bars | sign-off's bench, coverage and mutants checks pass at both levels (gf_chan 97.0% lines, 95.2% branches; gf_rx 98.0%, 97.0%, as measured in the run of a530ee3) | met |
| outline | gf_chan <= 13,860 um2, gf_rx <= 139,100 um2 | 13,853 and 139,085 | met |
| utilization at start | 58% and 52% | 58.6% and 52.0% | met |
| SLVT share | <= 25% | gf_chan 23.4%, gf_rx 15.6%, chip 22.3% | met |
| static IR drop | 3% per rail, both levels together | at most 0.80% at a partition position as the sum of both levels (5.57 mV on VSS at u_chan2) | met |
| Gray pointer buses | <= 450 ps, spread <= 100 ps | at most 164.6 ps, spread at most 55.0 ps | met |
| scan | every chain shifts end to end | 19 chains of the top through the four partitions, 4 in the partition: SCAN PASS | met |
| reset | no control output unknown after reset | RTL and the netlists of both levels pass without a preset | met |
| DRC, LVS, routing | clean | clean at both levels; the top's DRC deck ran on 287 of its 1,431 windows | met |

## Status

Closed: specification, review (R1 to R25), RTL (frozen, changed since only with a failing check as reason), testbench with mutants and coverage, constraints of both modes, both levels routed with hand-off views, timing, slew and capacitance at both levels in sign-off, DRC, LVS and routing, scan and reset simulations, flat timing in mode shift, clock-pin slew and port skew, cfg_clk and lane insertion, and the integration notes (doc/integration.rst).

Open:

- The cell counts (gf_chan:size, gf_rx:size), about twice the plan at both levels. Synthesis trials put the cause in the ABC speed script, the kept small arithmetic modules and the registers with their inverters (runs/2026-12-26-size-trials.rst). A flattened synthesis with a relaxed script brings the partition to 37,962 logic cells, and it reached global route without overflow in an outline derived again for 58% (runs/2026-12-26-partition-outline.rst). The top needs fewer registers as well, and one set of RTL changes measured 23,987 logic cells with the top bench passing (runs/2026-12-26-top-registers.rst). None of this is in the RTL or the flow yet, and it needs a whole run of both levels.
- Flat timing in mode func (flat_timing). Paths from the partitions' outputs into the top's lockstep logic arrive about 30 ps later flat than in sign-off's timing, which sees the partition through its timing model. On a copy of the routed top, nine flavor swaps chosen in a flat session closed them (+0.0 ps, hold unchanged) and the copy's sign-off gave SIGNOFF OPEN with size alone open, as in the run (runs/2026-12-26-flat-swaps.rst), but make signoff does not run that session yet.
- core_clk insertion and skew through the hierarchy (clock_tree). The partition's own tree takes 349 to 394 ps behind about 150 ps of fixed path (read on the routed partition of the run of f0bba31), and the top adds about 270 ps from the port to the partition pins (270.4 ps to u_chan0's pin at SS in sign-off's timing of the top).
- The ECO round's route session at the top routes every signal net again (eco_round). make signoff now runs the finishing step before the round at the top, and in the run of 84e706f the round had nothing to repair.

## Use

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which is the only judge of sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the top's unit bench, the bench's high-water check on a bad register file, the flow of gf_chan through global placement, `signoff run --early` at both levels and the floorplan check |
| `make model` | the Murphi models of the lane protocol |
| `make place` | both levels through global placement |
| `make gds-chan gds-rx views-chan` | each level to GDS, and the partition's timing views from its routed database |
| `make signoff` | both levels to GDS, `signoff run` at both levels (recorded in runs/signoff.csv), the hand-off views, the project's own checks and the four-instance reports; `FLOW_DIR` names the build folder |
| `make finish-chan finish-rx` | the finishing step after a level's ECO round: sign-off's timing check reads the routed level again, and a setup, hold or slew miss at SS or FF is mended by swapping cells between threshold flavors, which moves no cell and no wire (scripts/eco_vt_finish.tcl); part of `make signoff`, which at the top also runs it before the round |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC of both levels with a manifest, in build/handoff; `HANDOFF_FROM` names the flow folder to read |
| `make reports` | timing, Gray buses, clock insertion and static drop across u_chan0 to u_chan3, in build/reports, from the checks' flat sessions and the sign-off runs |
| `make checks`, `make checks-fail` | the project's own checks on the final databases, and their failing cases |
| `make scan-sim reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make units` | the unit benches |
| `make ir-chan ir-rx` | static IR drop of the placed levels with estimated activity |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

Build results go to build/, which may be a link to a cache folder.
