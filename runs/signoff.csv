name,figure,value
gf_chan,bench_re_per_cycle,1.412
gf_chan,cell_area_um2,8608.03
gf_chan,core_area_um2,13337.2
gf_chan,die_area_um2,13850
gf_chan,excepted_endpoints,480
gf_chan,exceptions,17
gf_chan,hold_slack_ns,-0.040329
gf_chan,max_delays_ns,3.1626
gf_chan,period_ns,0.9042
gf_chan,power_mw,11.1801
gf_chan,setup_slack_ns,0.014389
gf_chan,synth_cells,57891
gf_chan,timed_endpoints,32930
gf_chan,wire_length_um,219095
