# gf_rx

gf_rx is the four-panel grant-free multi-beam uplink receiver of an FR2 base station: one 400 MHz carrier at 120 kHz spacing, received from four dual-polarized panels over eight serial lanes. Four channel partitions (gf_chan) align the lanes, correlate the DMRS of 16 occasions against the Gold-sequence hypotheses on four beams and weight the payload by the conjugate channel estimate. The top admits devices on the running joint sum of their energies, sums the four panels' payload, accumulates it over up to eight repetition slots in SRAM and streams it to the PUSCH decoder. It is written in SystemVerilog and implemented in the ASAP7 kit at 1,105.92 MHz with OpenROAD-flow-scripts.

<img src="runs/gf_rx_routed.png" width="480" alt="gf_rx routed: four partitions along the south edge, accumulator macros beside them, correlation macros along the north edge"> <img src="runs/gf_chan_routed.png" width="120" alt="gf_chan routed">

The top's picture is from the whole run of f0bba31 after its ECO round (runs/2026-12-25-run-f0bba31.rst), the partition's from the run of a882e62 after its ECO round (the same partition as in the run of f0bba31); both are drawn by scripts/layout_image.tcl.

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers and arithmetic in [doc/interface.rst](doc/interface.rst) and each unit in doc/units/. The review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst), what a chip integrator needs in [doc/integration.rst](doc/integration.rst), the runs in [runs/](runs/).

## Targets and results

Release 1.0 (tag v1.0) was cut from one `make signoff` run from a clean checkout of commit c9e6668 (runs/2026-12-23-closing-run.rst). The figures below come from the whole run of **f0bba31**, the latest that has ended (runs/2026-12-25-run-f0bba31.rst): `make signoff NUM_CORES=12` from a clean checkout into an empty build folder, stopped by the session's end after the top's ECO round and started again in the same checkout and build folder in the next session, which built only the rest (the top's GDS, both sign-off runs, the hand-off views, the own checks and the reports). It gave **SIGNOFF PASS at gf_chan** (27 checks) and **SIGNOFF FAIL at gf_rx**: the check levels failed only because the restart began both sign-off runs together (it passed once the partition's run had ended, and mk/signoff.mk now orders them), and slack and electrical are open; every other check of gf_rx passed. **The design is signed off at neither level**: each miss stands in signoff/pending with its figure, cause and attempts. A second whole run, of **f415800** (runs/2026-12-25-run-f415800.rst, one invocation from a clean checkout, with the top's gate clones and the clock ports at the partitions' north edge), gave **SIGNOFF PASS at gf_chan** again. After the top's ECO round gf_rx met setup at every corner (+26.8 ps at SS) and missed hold by 0.1 ps at FF on one endpoint and the slew limit on one pin (0.3315 ns), and its sign-off of gf_rx ended **SIGNOFF OPEN** with 27 checks passing and only slack and electrical open; its flat func session at SS passed (setup +14.4 ps, hold +16.6 ps) and put core_clk at 717.3 ps with 118.0 ps of skew; its other own checks, hand-off views and reports had not ended when the session's work was landed, so the other own-check rows stay at the run of f0bba31. Rows marked a530ee3 or a4a355e come from the last run that measured them. The locked limits carry the planned cell counts since 2de58bf: those verdicts were given under the earlier size bars (78,000 and 49,500 logic cells), and against the new ones (39,000 and 24,750) size fails at both levels (gf_chan:size, gf_rx:size; runs/2026-12-26-size-trials.rst). A third whole run, of **2de58bf** (runs/2026-12-26-run-2de58bf.rst; the margins at global route of 15c42b3 and the new limits), had not ended when these figures were written: its partition repeated the run of f415800 (setup +3.7 ps, hold +5.8 ps) and its sign-off ended **SIGNOFF OPEN at gf_chan** with 26 checks passing and size alone open (51,485 logic cells, at most 39,000), and its top reached global route at +22.3 ps of setup (+0.18 ps in the run of f415800) with no overflow, routed clean, and read at its ECO probe setup -1.3 ps (2 endpoints), hold -8.2 ps at FF (20) and no slew pin. The run was stopped in its round's route, which could not end before the session did. On a copy of that routed top, the finishing step's swaps of 20 cells between threshold flavors, run by hand in place of the round, gave **setup +0.106 ps, hold +0.722 ps and no slew pin in sign-off's timing check** (runs/2026-12-26-finishing-step.rst), and the whole sign-off of that copy passed every check that had ended by 16:13 (23 checks: slack, electrical, lvs, ir, clocks, equiv, gatesim and 16 more) with size open, drc, routing, mutants, levels and goals still running; make signoff itself still runs the round first, so the top is not signed off.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off, gf_chan | SIGNOFF PASS | SIGNOFF OPEN in the run of 2de58bf: 26 checks pass (setup +3.7 ps, hold +5.8 ps, drc, lvs, ir, gatesim, mutants among them) and size alone is open (51,485 logic cells, at most 39,000); SIGNOFF PASS with 27 checks in the runs of a882e62, f0bba31 and f415800 under the earlier size bar of 78,000 | 2de58bf, f415800 | open (size) |
| sign-off, gf_rx | SIGNOFF PASS | SIGNOFF OPEN in the run of f415800: 27 checks pass, slack (hold -0.1 ps) and electrical (1 slew pin) open; in the run of f0bba31 SIGNOFF FAIL: levels (the restart's race, passes alone), open slack and electrical; lock, design, structure, placement, bench, equiv, coverage, grid, parasitics, corners, crossings, macros, gatesim, power, ir, exceptions, constrained, sdc, clocks, rtl, mutants, lvs, routing, goals pass; drc clean on the 287 of 1,431 windows that sign-off draws | f415800, f0bba31 | open |
| cells, gf_chan | about 26,000 a partition (sign-off's bar: 39,000 logic cells, buffers and ties aside) | 51,485 logic cells synthesized (58,010 in all, 8,217 flops); 57,437 after detailed placement, taps included | f0bba31, 2de58bf | open |
| cells, gf_rx's own | about 16,500 (sign-off's bar: 24,750 logic cells) | 33,500 logic cells synthesized (36,578 in all, 6,428 flops) | f0bba31 | open |
| cells, in all | about 120,500 placed | 239,440 logic cells synthesized, 268,618 in all (four partitions and the top's own) | f0bba31 | open |
| core_clk setup, SS | slack >= 0 | gf_chan +3.7 ps; gf_rx +26.8 ps after the ECO round (-23.0 ps at its probe); -28.6 ps in the run of f0bba31 | f415800 | met |
| hold, every mode and corner | slack >= 0 | gf_chan +5.8 ps; gf_rx -0.1 ps (-0.000114 ns) at FF on 1 endpoint (u_combine/u_sum/word_sums[105] to u_combine/u_odd/fetch_sums_q[105]) after the ECO round (-6.3 ps on 19 at its probe); -19.7 ps in the run of f0bba31 | f415800 | gf_chan met; gf_rx open |
| slew and capacitance | 320 ps, Liberty's capacitance | gf_chan met; gf_rx 1 pin at 0.3315 ns at SS (14 at the ECO probe), capacitance met | f415800 | gf_chan met; gf_rx slew open |
| flat timing across the hierarchy | setup and hold >= 0 | func: setup -8.3 ps at SS (2 endpoints), hold -0.4 ps at SS (1) and -19.7 ps at FF (8); shift passes at both corners (hold +27.7 ps at SS, +8.4 ps at FF) with the scan_clk trunk; every loaded driver annotated | f0bba31 | func open; shift met |
| clock insertion and skew | core_clk <= 595 ps, skew <= 100 ps; cfg_clk <= 714 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 848.6 ps, skew 193.9 ps (the top's sinks at 626.8 to 794.1 ps and each partition's at 600.2 to 643.1 ps, as the middle of early and late arrival; latest late arrival 848.6 ps at the top, 687.6 ps in a partition); cfg_clk 654.1 ps; lanes 151.4 to 152.0 ps, skew at most 7.8 ps; the top's gate clones (4aa7c2a) and the moved clock ports (5d7e0b6) came after f0bba31; in the run of f415800 the routed top's sinks came at about 587 to 721 ps (SS, late arrival, before its ECO round; an estimate of the project's own session, since that run's own checks had not ended) | f0bba31, f415800 | core_clk open; cfg_clk and lanes met |
| clock-pin slew and port skew | <= 60 ps at TT; <= 45.2 ps | sign-off's clocks check passes at both levels (13 of 13 items at gf_rx); core_clk port skew 31.9 ps in the continued run of b1e7f9a | f0bba31 | met |
| throughput | >= 0.64 REs a core cycle and partition | 1.412 | f0bba31 | met |
| lane latency | <= 24 core cycles | at most 21.18 | f0bba31 | met |
| testbench, coverage, mutants | bench passes; 90% lines and branches; mutant bars | both levels pass (bench, coverage and mutants checks of sign-off); gf_chan 97.0% lines, 95.2% branches, mutants 90%; gf_rx 98.0%, 97.0%, 86.7% | f0bba31 (percentages a530ee3) | met |
| outline | gf_chan <= 13,860 um2, gf_rx <= 139,100 um2 | gf_chan 13,853; gf_rx 139,085 | f0bba31 | met |
| utilization at start | 58% and 52% | 58.6% and 52.0% | f0bba31 | met |
| SLVT share | <= 25% | gf_chan 23.4%, gf_rx 15.4%, chip 22.3% | f0bba31 | met |
| static IR drop | 3% per rail, both levels together | at most 0.31% at a partition position as a sum of both levels (2.19 mV on VDD at u_chan3) | f0bba31 | met |
| Gray pointer buses | <= 450 ps, spread <= 100 ps | at most 165.5 ps, spread 56.9 ps | f0bba31 | met |
| scan | every chain shifts end to end | 19 chains of the top through the four partitions (their chains through lockup latches), 4 in the partition: SCAN PASS | f0bba31 | met |
| reset | no control output unknown after reset | RTL and the synthesized netlists of both levels pass without a preset | f0bba31 | met |
| DRC, LVS, routing | clean | clean at both levels; gf_rx drc on the 287 of 1,431 windows that sign-off draws | f0bba31 | met |

## Status

Closed: specification, review (R1 to R25), RTL (frozen; since the freeze only changes with a failing check as reason), testbench with mutants and coverage, constraints of both modes, both levels routed by whole `make signoff` runs with hand-off views, own checks and four-instance reports (c9e6668, a530ee3, f0bba31), the integration notes (doc/integration.rst), the fixed outlines, the ECO round's route (clean at both levels), DRC, LVS and routing at both levels, scan and reset simulations, flat timing in mode shift, the clock-pin slew and port skew, cfg_clk and lane insertion.

Open, each in signoff/pending with its figure, cause and attempts: **the sign-off of gf_chan**, whose one miss is size (SIGNOFF OPEN in the run of 2de58bf with 26 checks passed; SIGNOFF PASS in the runs of a882e62, f0bba31 and f415800 under the earlier size bar of 78,000 logic cells); the sign-off of gf_rx; the cell counts (gf_chan:size, gf_rx:size), about twice the plan at both levels, against the locked bars of 1.5 times the plan, which the design misses since they were locked (2de58bf): synthesis-only trials put the cause in the ABC speed script, the kept small arithmetic modules and the registers with their inverters, and found a synthesis that brings the partition under its bar on ideal wires, which no placed or routed run has yet carried, and none that brings the top under its own; the top's hold (-0.1 ps on one endpoint) and one slew pin after its ECO round in the run of f415800 (gf_rx:slack, gf_rx:electrical, eco_round): the round's route session routes every signal net again from a new global route, which moves repaired paths against the sessions' estimates (by 8.1 ps of hold in that run, by up to 74 ps of setup in the run of f0bba31); the top's repair at global route now aims at a 30 ps setup margin and a 30% slew margin (15c42b3), carried by the run of 2de58bf, which had not ended; a finishing step after each level's round (4452b81) now swaps cells between threshold flavors, which moves no wire, for the last misses: on the partition's database before its round it took hold from -3.5 to +1.9 ps and six slew pins to none as sign-off read them, and no whole run has carried it yet; flat func timing (the same top paths, and one partition-to-top path 8.3 ps short); core_clk insertion and skew through the hierarchy (clock_tree): about 150 ps of fixed path and four tree levels in the partition (349 to 394 ps of its own), and 257 to 290 ps from the port to the partition pins at the top. The top's gate clones (4aa7c2a) and the clock ports at the partitions' north edge (5d7e0b6) are in the run of f415800, whose sign-off, own checks and reports had not ended when these figures were written.

## Use

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which is the only judge of sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the flow of gf_chan through global placement, `signoff run --early` at both levels and the floorplan check |
| `make model` | the Murphi models of the lane protocol |
| `make place` | both levels through global placement |
| `make gds-chan gds-rx views-chan` | each level to GDS, and the partition's timing views from its routed database |
| `make signoff` | both levels to GDS, `signoff run` at both levels (recorded in runs/signoff.csv), the hand-off views, the project's own checks and the four-instance reports; `FLOW_DIR` names the build folder |
| `make finish-chan finish-rx` | the finishing step after a level's ECO round: sign-off's timing check reads the routed level again, and a setup, hold or slew miss at SS or FF is mended by swapping cells between threshold flavors, which moves no cell and no wire (scripts/eco_vt_finish.tcl); part of `make signoff` |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC of both levels with a manifest, in build/handoff; `HANDOFF_FROM` names the flow folder to read |
| `make reports` | timing, Gray buses, clock insertion and static drop across u_chan0 to u_chan3, in build/reports, from the checks' flat sessions and the sign-off runs |
| `make checks`, `make checks-fail` | the project's own checks on the final databases, and their failing cases |
| `make scan-sim reset-sim` | scan shift through every chain, and the four-state reset simulation |
| `make units` | the unit benches |
| `make ir-chan ir-rx` | static IR drop of the placed levels with estimated activity |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

Build results go to build/, which may be a link to a cache folder.
