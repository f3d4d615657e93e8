name,figure,value
ddc_chan,bench_channel_msps,236.1
ddc_chan,bench_traffic_end_ns,79424
ddc_chan,bench_traffic_start_ns,28604
ddc_chan,cell_area_um2,192384
ddc_chan,core_area_um2,505953
ddc_chan,die_area_um2,514985
ddc_chan,excepted_endpoints,201
ddc_chan,exceptions,8
ddc_chan,hold_slack_ns,0.037679
ddc_chan,max_delays_ns,8.47
ddc_chan,period_ns,8.47
ddc_chan,power_mw,9.20995
ddc_chan,setup_slack_ns,0.825193
ddc_chan,synth_cells,8153
ddc_chan,timed_endpoints,8804
ddc_chan,wire_length_um,481702
