name,figure,value
gf_chan,bench_re_per_cycle,1.412
gf_chan,cell_area_um2,8803.96
gf_chan,core_area_um2,13337.2
gf_chan,die_area_um2,13853.2
gf_chan,excepted_endpoints,488
gf_chan,exceptions,18
gf_chan,hold_slack_ns,0.005782
gf_chan,max_delays_ns,3.1626
gf_chan,period_ns,0.9042
gf_chan,power_mw,12.0621
gf_chan,setup_slack_ns,0.003694
gf_chan,synth_cells,58010
gf_chan,timed_endpoints,32938
gf_chan,wire_length_um,228414
gf_rx,bench_re_per_cycle,1.412
gf_rx,cell_area_um2,5770.87
gf_rx,core_area_um2,137381
gf_rx,die_area_um2,139085
gf_rx,excepted_endpoints,234
gf_rx,exceptions,8
gf_rx,hold_slack_ns,0.000722
gf_rx,max_delays_ns,0.45
gf_rx,period_ns,0.9042
gf_rx,power_mw,126.962
gf_rx,setup_slack_ns,0.000106
gf_rx,synth_cells,36578
gf_rx,timed_endpoints,28194
gf_rx,wire_length_um,595659
