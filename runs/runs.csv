date,level,stage,record,cells,flops,cell_area_um2,die_um,utilization_pct,wns_core_clk_ps,wns_cfg_clk_ps,wns_lane_ps,tns_ps,hold_ps,overflow,drc,note
2026-12-22,gf_chan,synthesis,2026-12-22-synth.rst,54647,8096,7460,,,,,,,,,,lanes unit still a stub
2026-12-22,gf_rx,synthesis,2026-12-22-synth.rst,42318,7330,5520,,,,,,,,,,own logic; 14 SRAMs and 4 partitions as black boxes
2026-12-22,gf_chan,global placement,2026-12-22-place.rst,,8232,7746,81.4 x 160.8,58.2,+41.9,,no paths,0,,0.194,,ideal clocks; lanes unit still a stub
2026-12-22,gf_rx,global placement,2026-12-22-place.rst,,6663,73367,527.0 x 263.5,52.6,-122.4,+345.2,no paths,,,0.192,,ideal clocks; partition views from the placed gf_chan without lanes
2026-12-22,gf_chan,synthesis,2026-12-22-place.rst,57890,8216,7741,,,,,,,,,,HYPOTHESES 4; lanes in
2026-12-22,gf_rx,synthesis,2026-12-22-place.rst,36596,6429,,,,,,,,,,,HYPOTHESES 4; own logic
2026-12-22,gf_chan,global placement,2026-12-22-place.rst,,8188,8118,83.7 x 165.4,58.1,-18.8,,+255.0,,,0.194,,ideal clocks; worst paths from rst_n
2026-12-22,gf_rx,global placement,2026-12-22-place.rst,,6424,72456,524.2 x 262.2,52.6,-75.2,+331.3,+233.7,,,0.193,,ideal clocks; partition views with a tree built in the view session
2026-12-22,gf_chan,IR drop at placement,2026-12-22-ir-floorplan.rst,,,,83.7 x 165.4,,,,,,,,,typical 0.70 V; activity 0.2; 56.7 mW; VDD 8.41 mV (1.20%); VSS 6.30 mV (0.90%); limit 0.5%; estimate
2026-12-22,gf_rx,IR drop at placement,2026-12-22-ir-floorplan.rst,,,,524.2 x 262.2,,,,,,,,,typical 0.70 V; activity 0.2; 297 mW with partitions at 56.7 mW; VDD 24.6 mV (3.51%); VSS 38.1 mV (5.44%); limit 2.5%; estimate
2026-12-22,gf_chan,global placement,2026-12-22-reset-entry.rst,,,,,,+35.1,,+265.3,,,,,rst_n entry register; SLVT 47.1%
2026-12-22,gf_rx,global placement,2026-12-22-reset-entry.rst,,,,,,-75.2,+331.3,+215.6,,,,,partition reset pins; SLVT 15.1%
2026-12-22,gf_rx,global placement,2026-12-22-first-pass.rst,,,,,52.0,+47.6,+358.5,+135.3,,,,,partition views of the run's own folder
2026-12-22,gf_chan,route (pass 1),2026-12-22-first-pass.rst,,,,83.7 x 165.4,,+15.8,,,0,,,0,flow's final report; sign-off FAIL on gatesim slack electrical
2026-12-22,gf_chan,sign-off (pass 2),2026-12-22-first-pass.rst,57891,,8608,83.7 x 165.4,,+14.4,,,,-40.3,,0,FAIL on slack (hold) and electrical (one tie net); IR 0.23%; 11.2 mW; SLVT 24.0% at global route
2026-12-22,gf_rx,route (pass 1),2026-12-22-first-pass.rst,,,,,,+0.3,,,0,,0,0,flow's final report; built against the partition views of pass 1
2026-12-23,gf_chan,global route (trial 1),2026-12-23-second-pass.rst,,,,83.7 x 165.5,,,,,,,504,,one tie a load (4960 ties) and a 15 ps hold margin; 6266 hold buffers; overflow in the north-west corner
2026-12-23,gf_chan,global route (trial 2),2026-12-23-second-pass.rst,,,,83.7 x 165.5,,,,,,,148,,ties in groups of eight; 12 ps hold margin; 4617 hold buffers
2026-12-23,gf_chan,global route (trial 3),2026-12-23-second-pass.rst,,,,83.7 x 165.5,,,,,,,190,,port hold margin on the inputs from the top alone; 4196 hold buffers
2026-12-23,gf_chan,route (pass 3),2026-12-23-second-pass.rst,,,,83.7 x 165.5,,+25.4,,,0,,0,0,hold with the kit's delay cells; flow's final report
2026-12-23,gf_chan,sign-off (pass 3),2026-12-23-second-pass.rst,57893,8217,8631,83.7 x 165.5,,+24.5,,,,-1.2,,0,FAIL on rtl (reset flag in the design description) electrical (scan_mode net 0.414 ns) and slack (one hold endpoint); IR 0.13%; 11.0 mW
2026-12-23,gf_rx,route (pass 2),2026-12-23-second-pass.rst,42387,,,527.3 x 263.8,53,-51.2,,,-456,,0,0,flow's final report (both corners loaded); against the partition views of pass 3
2026-12-23,gf_rx,sign-off (pass 2),2026-12-23-second-pass.rst,36582,,5950,527.3 x 263.8,,-51.2,,,,-4.6,,0,FAIL on slack electrical clocks parasitics levels; netlist checks stopped on a cell and a net named alike; drc lvs macros clean
2026-12-23,gf_chan,tree (fbdf35d),2026-12-23-scan-boundary.rst,62602,,,83.7 x 165.5,,,,,,+12.0,,,shift hold after its repair; six HB4xp67 ahead of chain 0 and one ahead of each other chain
2026-12-23,gf_chan,tree (046adc1),2026-12-23-scan-boundary.rst,62702,,,83.7 x 165.5,,,,,,+11.8,,,shift hold after its repair; chains enter through lockup latches with no delay cells ahead of them
2026-12-23,gf_rx,global route (top clock trunk),2026-12-23-top-clock.rst,39658,,,527.3 x 263.8,,+1.7,,,0,,0,,flow's report with global-route parasitics and both corners (worst slack of all groups); 910 hold buffers at the tree and 281 at global route; from 3_place of 7a195c5
2026-12-23,gf_rx,detailed placement (write registers),2026-12-23-top-setup.rst,,,,527.3 x 263.8,53,-12.0,,,-16.4,,,,flow's report with ideal clocks; the miss is u_combine/u_odd/return_data; correlation SRAM wd_in +643.9 ps at SS (estimate)
2026-12-23,gf_rx,clock tree (write registers),2026-12-23-top-setup.rst,,,,527.3 x 263.8,53,+0.4,,,,+10.0,,,flow's repair after the tree; wd_in +476.8 ps at SS and +10.4 ps hold at FF (estimate)
2026-12-23,gf_rx,global route (write registers),2026-12-23-top-setup.rst,,,,527.3 x 263.8,53,+1.2,,,,+10.0,0,,flow's repair at global route; 9.83% of the resources; wd_in +476.8 ps at SS (estimate)
2026-12-23,gf_chan,sign-off (closing run),2026-12-23-closing-run.rst,58010,8217,8790,83.8 x 165.6,66.3,-335.0,,,,-1.5,0,0,FAIL on rtl (stale pending row) and goals (die 13875 um2); open slack and electrical; ECO round stopped on RSZ-0089
2026-12-23,gf_rx,sign-off (closing run),2026-12-23-closing-run.rst,36461,6428,5855,527.7 x 264.1,53.1,-68.1,,,,-1.8,0,0,FAIL on eight stale pending rows and goals (die 139341 um2); open slack clocks electrical mutants levels; ECO round stopped on RSZ-0089
2026-12-23,gf_chan,sign-off (whole run of 6d09342),2026-12-23-whole-run-6d09342.rst,58010,,8805,83.7 x 165.5,66.0,+0.4,,,,-4.4,0,0,FAIL only on two stale pending rows (electrical and goals pass); open slack: one hold endpoint at FF after the ECO reroute; top stopped in detailed routing when the session landed
2026-12-23,gf_chan,sign-off (whole run of c47fa11),2026-12-23-whole-run-c47fa11.rst,58010,8217,8805,83.7 x 165.5,66.5,+3.5,,,,-1.9,0,0,FAIL on routing lvs parasitics (29 nets left open by the ECO route); open slack: one hold endpoint at FF
2026-12-23,gf_rx,sign-off (whole run of c47fa11),2026-12-23-whole-run-c47fa11.rst,36578,6428,5827,527.3 x 263.8,53.1,-40.4,,,,-16.1,0,0,FAIL on sdc (scan_in window; reverted) and a stale goals row (die 139085 um2 met); open slack clocks electrical levels; ECO route stopped on DRT-1231
2026-12-24,gf_chan,sign-off (whole run of a530ee3),2026-12-24-whole-run-a530ee3.rst,58010,8217,8805,83.7 x 165.5,66.5,+4.3,,,,-2.4,0,0,OPEN on slack only (one hold endpoint at FF); routing lvs and parasitics pass after the ECO route of every net
2026-12-24,gf_rx,sign-off (whole run of a530ee3),2026-12-24-whole-run-a530ee3.rst,36578,6428,5919,527.3 x 263.8,53.2,-178.0,,,,-36.2,0,0,OPEN on slack clocks electrical levels; the ECO round routed clean but took setup from -24.1 to -178.0 ps and slew pins from 19 to 49
2026-12-24,gf_chan,sign-off (run of a4a355e; re-sign-off at ca81b4f),2026-12-24-run-a4a355e.rst,,,8803,83.7 x 165.5,,+6.8,,,,+1.6,0,0,SIGNOFF PASS (27 passed) after the stale pending row was removed; the run's own sign-off failed only on that row
2026-12-24,gf_rx,sign-off (run of a4a355e),2026-12-24-run-a4a355e.rst,,,,527.3 x 263.8,,-68.9,,,,-4.6,0,,OPEN on slack clocks electrical; drc not read; the ECO round's HB1xp67 wire repeaters took setup from -17.2 to -68.9 ps (fixed in a882e62); machine stopped before the own checks
2026-12-24,gf_chan,sign-off (run of a882e62; one invocation from a clean checkout),2026-12-24-run-a882e62.rst,,,8803,83.7 x 165.5,,+6.7,,,,+4.3,0,0,SIGNOFF PASS (27 passed)
2026-12-24,gf_rx,tree (run of a882e62; stopped before the top's route),2026-12-24-run-a882e62.rst,,,,527.3 x 263.8,,,,,,+10.0,,,hold is the flow's estimate after its repair after the tree (1687 buffers); not routed in this run
2026-12-24,gf_rx,sign-off (run of a882e62 continued at 3775f0f),2026-12-24-run-a882e62.rst,36578,,5863,527.3 x 263.8,,-41.9,,,,+3.5,0,0,OPEN on slack clocks electrical; no HB wire repeater in the ECO round; setup -24.9 ps at the probe and -41.9 ps after the reroute; 5 slew pins; port skew 72.7 ps at the head of chain 16
2026-12-25,gf_chan,sign-off (continued run of b1e7f9a at ccb6d97; partition of the run of a882e62),2026-12-25-top-eco-margin.rst,,,8803,83.7 x 165.5,,+6.7,,,,+4.3,0,0,SIGNOFF PASS (27 passed)
2026-12-25,gf_rx,sign-off (continued run of b1e7f9a at ccb6d97),2026-12-25-top-eco-margin.rst,36578,,5806,527.3 x 263.8,,+10.5,,,,-1.7,0,0,FAIL only on the stale pending row gf_rx:clocks (every clocks item passes; port skew 31.9 ps); OPEN on slack (hold -1.7 ps on 2 endpoints) and electrical (10 slew pins); ECO setup margin 45 ps closed setup
2026-12-25,gf_rx,global route (trunk trial of 87aa42a),2026-12-25-scan-clock-trunk.rst,,,,527.3 x 263.8,,+0.8,,,,+4.6,0,,scan_clk trunk and double-width trunks from M5; core_clk at the partition pins 268 to 288 ps; not routed in the session
2026-12-25,gf_rx,detailed route (trunk trial of 87aa42a),2026-12-25-eco-wires-trunk-width.rst,,,,527.3 x 263.8,,,,,,,0,162,stopped by hand in the 16th iteration: 162 Rect Only violations on the trunk nets (double width is not in the kit width table); spacing only since 9db5c09
2026-12-25,gf_rx,ECO round trial (untouched clock wires kept; copy of the continued run of b1e7f9a at 460e1e8),2026-12-25-eco-wires-trunk-width.rst,,,,527.3 x 263.8,,+7.8,,,,+4.8,,0,sign-off timing check only: every slack item passes; 4 slew pins at SS (worst place7789/Y 0.378 ns); route clean after 5 iterations
2026-12-25,gf_rx,global route (gate clone trial on the placed top of the run of f0bba31),2026-12-25-gate-clones.rst,,,,527.3 x 263.8,,+0.6,,,0,,0,,clock gates cloned for each 50 um of their registers' stretch; latest top sink at global route 726.3 ps (922.3 ps without); global route repair 129 hold buffers (486); estimates; not routed
2026-12-25,gf_chan,sign-off (run of f0bba31; one invocation from a clean checkout),2026-12-25-run-f0bba31.rst,,,8803,83.7 x 165.5,,+6.7,,,,+4.3,0,0,SIGNOFF PASS (27 passed); the same figures as the run of a882e62
2026-12-25,gf_rx,ECO probe of the routed top (run of f0bba31),2026-12-25-run-f0bba31.rst,,,,527.3 x 263.8,,-19.7,,,-92.5,,0,0,sign-off's timing check before the ECO round: 19 setup endpoints; 24 slew pins at SS; hold and clocks pass; the round had not ended when recorded
2026-12-25,gf_rx,after the ECO round (run of f0bba31; sign-off's timing check on a copy of the final database),2026-12-25-run-f0bba31.rst,,,,527.3 x 263.8,,-28.6,,,-243.4,-19.7,0,0,ECO route clean in 44 min keeping 422 untouched clock nets' wires; 1 slew pin at SS (24 at the probe); setup -28.6 ps at dec_ready (13 endpoints); hold -19.7 ps at FF (8); the run's own sign-off had not ended
2026-12-25,gf_rx,sign-off (run of f0bba31; its make signoff started again over the same build folder),2026-12-25-run-f0bba31.rst,36578,,5796,527.3 x 263.8,,-28.6,,,-243.4,-19.7,0,0,SIGNOFF FAIL on levels alone (both sign-off runs started together; levels passes once the partition's run has ended); OPEN on slack (13 setup and 8 hold endpoints) and electrical (1 slew pin); every other check passes; own checks: flat func fails (SS setup -8.3 ps; FF hold -19.7 ps) and flat shift passes; clock tree fails (core_clk 848.6 ps; skew 193.9 ps)
2026-12-25,gf_chan,tree step (trial: nested gates taken off the bank gate; placed partition of f0bba31),2026-12-25-partition-gates.rst,,,,83.7 x 165.5,,,,,,,,,latest tree at the first round of clock.tcl 363.2 ps (395.8 ps without); the bank and weight trees then bind; stopped in the step's timing repair (2150 lane setup endpoints; cause not read)
2026-12-25,gf_rx,ECO second round trial (every untouched wire kept; copy of the final database of f0bba31),2026-12-25-finishing-round.rst,,,,527.3 x 263.8,,,,,,,0,28824,stopped by hand in the route's second iteration (5096 violations at 90%) when the whole run's top route needed the memory; sessions estimated setup +14.6 ps and hold +8.0 ps; nothing decided
2026-12-25,gf_rx,global route (trial: setup margin 30 ps and slew margin 30%; tree-step database of f415800),2026-12-25-finishing-round.rst,39835,,,527.3 x 263.8,,+22.3,,,,+10.0,0,,+0.18 ps in the run itself (margin 0 and 20%); 320 repair buffers (70) and 170 hold buffers (165); taken into flow/gf_rx/pre_global_route.tcl
2026-12-25,gf_chan,sign-off (run of f415800; one invocation from a clean checkout),2026-12-25-run-f415800.rst,,,8804,83.7 x 165.5,,+3.7,,,,+5.8,0,0,SIGNOFF PASS (27 passed)
2026-12-25,gf_rx,ECO probe of the routed top (run of f415800; gate clones and moved clock ports),2026-12-25-run-f415800.rst,,,,527.3 x 263.8,,-23.0,,,-99.1,-6.3,0,0,sign-off's timing check before the round: 10 setup and 19 hold endpoints; 14 slew pins at SS; clocks pass; 165 hold buffers at global route
2026-12-25,gf_rx,after the ECO round (run of f415800; the run's own sign-off lines),2026-12-25-run-f415800.rst,,,,527.3 x 263.8,,+26.8,,,,-0.1,0,0,setup met at every corner; hold -0.114 ps at FF on 1 endpoint; 1 slew pin at 0.3315 ns; drc and lvs had not ended when recorded
2026-12-26,gf_chan,synthesis trial (every module flattened but the clock cells; relaxed ABC script),2026-12-26-size-trials.rst,40647,8019,,,,,,,,,,,37962 logic cells (sign-off's bar 39000); committed synthesis 51485
2026-12-26,gf_chan,global route trial of that synthesis (frozen outline),2026-12-26-size-trials.rst,46681,,6937,83.7 x 165.5,52,,,,,+11.8,0,,register paths +130 ps against +38 ps; starting utilization 42.7% fails the floorplan check
2026-12-26,gf_chan,ECO probe (run of 2de58bf),2026-12-26-run-2de58bf.rst,,,,83.7 x 165.5,,-371.6,,,,-3.5,0,0,the same as the run of f415800 on the same inputs; 6 slew pins
2026-12-26,gf_chan,finishing step trial on the database before the round (run of 2de58bf),2026-12-26-finishing-step.rst,,,,83.7 x 165.5,,-371.6,,,,+1.9,0,,8 cells swapped between flavors for hold and slew alone; sign-off's timing check read hold +1.898 ps and no slew pin
2026-12-26,gf_rx,global route (run of 2de58bf; setup margin 30 ps and slew margin 30%),2026-12-26-run-2de58bf.rst,39835,,,527.3 x 263.8,,+22.3,,,,,0,,320 repair buffers and 170 hold buffers; the same as the trial on the tree-step database of f415800
2026-12-26,gf_chan,sign-off (run of 2de58bf; one invocation from a clean checkout),2026-12-26-run-2de58bf.rst,,,8804,83.7 x 165.5,,+3.7,,,,+5.8,0,0,SIGNOFF OPEN (26 passed; size open at 51485 logic cells against 39000)
2026-12-26,gf_rx,ECO probe of the routed top (run of 2de58bf; margins at global route),2026-12-26-run-2de58bf.rst,,,,527.3 x 263.8,,-1.3,,,,-8.2,0,0,2 setup and 20 hold endpoints; no slew pin; routed clean in 77 minutes
2026-12-26,gf_rx,finishing step by hand on that routed top in place of the round (copy),2026-12-26-finishing-step.rst,,,,527.3 x 263.8,,+0.1,,,,+0.7,0,,20 cells swapped between flavors; sign-off's timing check: setup +0.106 ps and hold +0.722 ps and no slew pin
2026-12-26,gf_chan,sign-off (run of 84e706f over the kept build of 2de58bf),2026-12-26-run-84e706f.rst,,,8804,83.7 x 165.5,,+3.7,,,,+5.8,0,0,SIGNOFF OPEN (26 passed; size open at 51485 logic cells against 39000); the finishing step had nothing to mend
2026-12-26,gf_rx,finishing step before the ECO round (run of 84e706f),2026-12-26-run-84e706f.rst,,,,527.3 x 263.8,,+0.1,,,,+0.7,0,,20 cells swapped between flavors; the round's probe found nothing to repair; no slew pin
2026-12-26,gf_rx,sign-off (run of 84e706f over the kept build of 2de58bf),2026-12-26-run-84e706f.rst,,,5771,527.3 x 263.8,,+0.1,,,,+0.7,0,0,SIGNOFF OPEN (27 passed; size open at 33500 logic cells against 24750; levels open with the partition's verdict); slack 45 of 45 and electrical pass
2026-12-26,gf_rx,synthesis trials of the top's registers (scratch clone),2026-12-26-top-registers.rst,,5229,,,,,,,,,,,NOA7 in the flattened relaxed synthesis: 23987 logic cells (33500 committed); top bench 21 of 21; not placed
2026-12-26,gf_chan,global route of the smaller synthesis in an outline derived for 58% (scratch clone),2026-12-26-partition-outline.rst,44601,,,72.144 x 142.29,58.0,-389.9,,,,-16.8,0,,worst at the wgt_est_data inputs; register paths +151.4 ps; slack and hold before repair from one timing session with the route guides; 247 gcells at 90% usage or more
2026-12-26,gf_rx,flat finishing trial on a copy of the routed top of the run of 84e706f,2026-12-26-flat-swaps.rst,,,5771,527.3 x 263.8,,+2.6,,,,+0.7,0,0,9 u_lockstep cells to SL chosen in a flat session; flat func setup -29.8 to +0.0 ps; the copy's sign-off SIGNOFF OPEN (28 passed; size open)
