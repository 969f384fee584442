# gf_rx

gf_rx is the four-panel grant-free multi-beam uplink receiver of an FR2 base station: one 400 MHz carrier at 120 kHz spacing, received from four dual-polarized panels over eight serial lanes. Four channel partitions (gf_chan) align the lanes, correlate the DMRS of 16 occasions against the Gold-sequence hypotheses on four beams and weight the payload by the conjugate channel estimate. The top admits devices on the running joint sum of their energies, sums the four panels' payload, accumulates it over up to eight repetition slots in SRAM and streams it to the PUSCH decoder. It is written in SystemVerilog and implemented in the ASAP7 kit at 1,105.92 MHz with OpenROAD-flow-scripts.

<img src="runs/gf_rx_placed.png" width="480" alt="gf_rx placed: four partitions along the south edge, accumulator macros beside them, correlation macros along the north edge">

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers and arithmetic in [doc/interface.rst](doc/interface.rst) and each unit in doc/units/. The review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst), the runs in [runs/](runs/).

## Targets and results

The design is placed, not routed. Figures come from the runs in runs/ named in the last column, on commit 9debae6, whose RTL has the partition's reset entry register; timing is at the slow corner with placement parasitics and ideal clocks, and IR drop rests on estimated activity, so both are estimates of what sign-off will read.

| target | specification | measured | state | run |
|---|---|---|---|---|
| core_clk setup, slow corner | slack >= 0 at sign-off; within 5% of the period (-45 ps) at placement | gf_chan +35.1 ps, gf_rx -75.2 ps (partition reset pins) | partition met; top open | 2026-12-22-reset-entry |
| cfg_clk setup | as above | gf_rx +331.3 ps | met at placement | 2026-12-22-reset-entry |
| lane_rclk setup | as above | gf_chan +265.3 ps, gf_rx +215.6 ps worst lane | met at placement | 2026-12-22-reset-entry |
| throughput | >= 0.64 REs a core cycle and partition | 1.412 (bench_re_per_cycle) | met | signoff --only bench, workload |
| lane latency | <= 24 core cycles at 8 words of skew | 22.9 cycles by count at a slot header, 21.3 measured | met (lane unit bench) | doc/units/lanes.rst |
| buffer fill | <= 26.7 of 32 entries (held to 27) | 18 | met | bench workload |
| testbench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | all runs pass at both levels; coverage passes; 26 of 30 and 27 of 30 | met | signoff --only lock,design,bench,coverage,mutants |
| cells | 26,000 a partition, 16,500 at the top, 120,500 in all (planned) | 57,900 and 36,600 after synthesis at HYPOTHESES = 4, 268,000 in all | planned size corrected in the plan | 2026-12-22-synth |
| SRAM macros | 14 at HYPOTHESES = 8 | 10 (HYPOTHESES = 4) | follows HYPOTHESES | 2026-12-22-synth |
| starting utilization | 58% partition, 52% top | 58.1%, 52.6% | met | 2026-12-22-place |
| SLVT share | <= 25% of cells | gf_chan 47.1%, gf_rx 15.1% after placement | partition open | 2026-12-22-reset-entry |
| static IR drop | <= 0.5% partition, <= 2.5% top | estimate at placement: gf_chan 1.20% VDD, gf_rx 3.51% VDD and 5.44% VSS | open | 2026-12-22-ir-floorplan |
| clock insertion and skew | core_clk <= 595 ps, cfg_clk <= 714 ps, skew <= 100 ps; lanes <= 350 ps, skew <= 80 ps | not measured through the hierarchy | open | |
| Gray pointer buses | <= 450 ps, spread <= 100 ps | 115 to 184 ps, spread 24 ps at placement in gf_chan; bounded by set_max_delay 450 ps | met at placement; routed figure open | 2026-12-22-place |
| DRC, LVS, routing, sign-off | SIGNOFF PASS at both levels | not run: the design is not routed | open | |

## Status

Closed: the specification and review table, the reference model, the Murphi models of the lane protocol, the full RTL at HYPOTHESES = 4, the self-checking testbench with mutants and coverage, constraints of both modes at both levels, and both levels placed at full size, the partition within its timing at placement. CI runs the bench, coverage and mutants of both levels, the partition's flow through global placement, `signoff run --early` at both levels and the floorplan check.

Open: the top's core_clk slack at placement (-75.2 ps on the partitions' reset pins), the estimated IR drop at both levels, clock tree synthesis through the hierarchy, routing, GDS and the whole sign-off run of both levels in both modes, the SLVT share of the partition, and the own checks that need a routed design (flat timing, Gray bus delay and spread, insertion delay and skew). The open items stand in signoff/pending. The design is not signed off.

## Use

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which is the only judge of sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the flow of gf_chan through global placement, `signoff run --early` at both levels and the floorplan check |
| `make model` | the Murphi models of the lane protocol |
| `make place` | both levels through global placement |
| `make units` | the unit benches |
| `make ir-chan ir-rx` | static IR drop of the placed levels with estimated activity |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

Build results go to build/, which may be a link to a cache folder.
