name,figure,value
gf_chan,bench_re_per_cycle,1.412
gf_chan,cell_area_um2,8631.07
gf_chan,core_area_um2,13346
gf_chan,die_area_um2,13854
gf_chan,excepted_endpoints,480
gf_chan,exceptions,17
gf_chan,hold_slack_ns,-0.001216
gf_chan,max_delays_ns,3.1626
gf_chan,period_ns,0.9042
gf_chan,power_mw,11.0318
gf_chan,setup_slack_ns,0.024522
gf_chan,synth_cells,57893
gf_chan,timed_endpoints,32928
gf_chan,wire_length_um,234089
gf_rx,bench_re_per_cycle,1.412
gf_rx,cell_area_um2,5950.14
gf_rx,core_area_um2,137381
gf_rx,die_area_um2,139085
gf_rx,excepted_endpoints,234
gf_rx,exceptions,8
gf_rx,hold_slack_ns,-0.004584
gf_rx,max_delays_ns,0.45
gf_rx,period_ns,0.9042
gf_rx,setup_slack_ns,-0.05117
gf_rx,synth_cells,36582
gf_rx,timed_endpoints,28190
gf_rx,wire_length_um,596442
