# gf_rx

gf_rx is the four-panel grant-free multi-beam uplink receiver of an FR2 base station: one 400 MHz carrier at 120 kHz spacing, received from four dual-polarized panels over eight serial lanes. Four channel partitions (gf_chan) align the lanes, correlate the DMRS of 16 occasions against the Gold-sequence hypotheses on four beams and weight the payload by the conjugate channel estimate. The top admits devices on the running joint sum of their energies, sums the four panels' payload, accumulates it over up to eight repetition slots in SRAM and streams it to the PUSCH decoder. It is written in SystemVerilog and implemented in the ASAP7 kit at 1,105.92 MHz with OpenROAD-flow-scripts.

<img src="runs/gf_rx_routed.png" width="480" alt="gf_rx routed: four partitions along the south edge, accumulator macros beside them, correlation macros along the north edge"> <img src="runs/gf_chan_routed.png" width="120" alt="gf_chan routed">

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers and arithmetic in [doc/interface.rst](doc/interface.rst) and each unit in doc/units/. The review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst), the runs in [runs/](runs/).

## Targets and results

Both levels have been taken from RTL to GDS, and both have a whole sign-off run. Neither level is signed off. The partition figures come from its second pass (`build/pass2/flow`, commit 352268e) and its sign-off run (runs/signoff.csv). The top's figures come from its first routed pass (`build/pass1/flow`, commits e86fa55 and c7b7676 of its floorplan and clock scripts), which was built against the partition views of the first pass and judged with the second; the own checks ran on those two databases. Run records are in runs/, the figures in runs/2026-12-22-first-pass.rst.

| target | specification | measured | state | run |
|---|---|---|---|---|
| sign-off, gf_chan | SIGNOFF PASS | FAIL on electrical (37 pins over 0.32 ns of slew at SS, all on one tie net of 74 loads in u_weight) and slack (hold, worst -40 ps in shift at FF, 24 endpoints; -15.5 ps in func at FF, 2 endpoints) | open | signoff, pass 2 |
| sign-off, gf_rx | SIGNOFF PASS | FAIL on macros, lvs and drc (views of the first partition pass), electrical (scan_clk without a tree), clocks, slack (shift hold), gatesim, ir and levels; setup +17.3 ps; the rest passes | open | signoff, top pass 1 |
| core_clk setup, slow corner | slack >= 0 at sign-off; -45 ps at placement | gf_chan +14.4 ps, gf_rx +17.3 ps at sign-off (each level alone); gf_rx +47.6 ps at placement | met at each level | signoff; 2026-12-22-first-pass |
| hold | slack >= 0 in every mode and corner | gf_chan -40 ps worst (shift, FF), 24 endpoints; flat across both levels -65.7 ps (func), -411 ps (shift) | open | signoff, pass 2; make checks |
| flat timing across the hierarchy | setup >= 0 | core_clk -44.1 ps, 11 endpoints | open | make checks |
| throughput | >= 0.64 REs a core cycle and partition | 1.412 (bench_re_per_cycle) | met | signoff bench, workload |
| lane latency | <= 24 core cycles at 8 words of skew | 21.59 cycles measured by the probe of `make check-lane-latency`; 22.9 by count at a slot header | met | make checks, doc/units/lanes.rst |
| testbench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | gf_rx 98.0% lines, 96.9% branches; gf_chan 97.0%, 95.1%; mutants 90% and 75% (gf_chan) | met | signoff bench, coverage, mutants |
| cells | 26,000 a partition, 16,500 at the top, 120,500 in all (planned) | 57,900 and 36,600 after synthesis at HYPOTHESES = 4 | planned size corrected in the plan | 2026-12-22-synth |
| SRAM macros | 14 at HYPOTHESES = 8 | 10 (HYPOTHESES = 4) | follows HYPOTHESES | 2026-12-22-synth |
| starting utilization | 58% partition, 52% top | 58.1%, 52.0% | met | check_floorplan |
| SLVT share | <= 25% of cells | gf_chan 23.0%, gf_rx 13.1%, chip 21.5% (47.1% in the partition before the swap) | met | make checks |
| static IR drop | <= 0.5% partition, <= 2.5% top | gf_chan 0.23% (11.2 mW workload power); gf_rx 6.88% VDD, 3.80% VSS | partition met, top open | signoff |
| clock insertion and skew | core_clk <= 595 ps, cfg_clk <= 714 ps, skew <= 100 ps through the hierarchy; lanes <= 350 ps, skew <= 80 ps | core_clk 968 ps, skew 460 ps; cfg_clk 985 ps; lanes 158 to 164 ps, skew at most 5.8 ps | core_clk and cfg_clk open; lanes met | make checks |
| Gray pointer buses | <= 450 ps, spread <= 100 ps | at most 175.9 ps, spread at most 43.5 ps in all four partitions | met | make checks |
| scan | every chain shifts a pattern end to end | 23 chains (4 a partition, 3 at the top) pass on the placed levels | met at placement | make scan-sim |
| reset | no control output unknown after reset | passes on the RTL and the synthesized netlists, the netlist run with the divider register preset | met with the preset noted | make reset-sim |
| DRC, LVS, routing | clean | gf_chan clean (kit deck on 36 of 153 windows, LVS by tracing); gf_rx routing clean, 8 shorts into u_chan0 from the view mismatch | partition met | signoff |

## Status

Closed: the specification and review table, the reference model, the Murphi models of the lane protocol, the full RTL at HYPOTHESES = 4, the self-checking testbench with mutants and coverage (both in CI), constraints of both modes at both levels, both levels placed at full size within their timing targets, both levels routed to GDS with a whole sign-off run each, and the project's own checks (flat timing, Gray buses, clock tree, utilization, SLVT share, lane latency, scan shift, four-state reset). `make signoff` is written, but it has not yet run end to end from a clean checkout: the figures here come from the same make targets run stage by stage in build/pass1 and build/pass2, and its scan and reset simulations ran on the placed levels only.

Open, each in signoff/pending: the partition's slew on one tie net and its last hold misses; the top's pass against the current partition views, its scan_clk tree, its shift-mode constraints and hold repair, its static IR drop and its gate simulation (the partition needs an asynchronously asserted reset); the clock insertion targets (core_clk 968 ps through the hierarchy against 595 ps); flat timing across the hierarchy; and the RTL freeze, which waits for the RTL changes that these runs call for (the partition's reset, the rx_state to rx_pop path). The design is not signed off.

## Use

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which is the only judge of sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the flow of gf_chan through global placement, `signoff run --early` at both levels and the floorplan check |
| `make model` | the Murphi models of the lane protocol |
| `make place` | both levels through global placement |
| `make gds-chan gds-rx views-chan` | each level to GDS, and the partition's timing views from its routed database |
| `make signoff` | both levels to GDS, `signoff run` at both levels (recorded in runs/signoff.csv), then the project's own checks; `FLOW_DIR` names the build folder |
| `make checks`, `make checks-fail` | the project's own checks on the final databases, and their failing cases |
| `make scan-sim reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make units` | the unit benches |
| `make ir-chan ir-rx` | static IR drop of the placed levels with estimated activity |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

Build results go to build/, which may be a link to a cache folder.
