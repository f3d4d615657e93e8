name,figure,value
ddc_chan,bench_channel_msps,260.1
ddc_chan,bench_traffic_end_ns,74348
ddc_chan,bench_traffic_start_ns,28208
ddc_chan,cell_area_um2,208077
ddc_chan,core_area_um2,505953
ddc_chan,die_area_um2,514985
ddc_chan,excepted_endpoints,2096
ddc_chan,exceptions,7
ddc_chan,hold_slack_ns,0.060882
ddc_chan,max_delays_ns,7.69
ddc_chan,period_ns,7.69
ddc_chan,power_mw,7.27675
ddc_chan,setup_slack_ns,0.104444
ddc_chan,synth_cells,8511
ddc_chan,timed_endpoints,10769
ddc_chan,wire_length_um,520675
ddc_top,bench_channel_msps,260.1
ddc_top,bench_traffic_end_ns,74348
ddc_top,bench_traffic_start_ns,28208
ddc_top,cell_area_um2,1.44352e+06
ddc_top,core_area_um2,5.54993e+06
ddc_top,die_area_um2,5.57642e+06
ddc_top,excepted_endpoints,31497
ddc_top,exceptions,19
ddc_top,hold_slack_ns,0.085595
ddc_top,max_delays_ns,7.69
ddc_top,period_ns,7.69
ddc_top,power_mw,70.3806
ddc_top,setup_slack_ns,0.02325
ddc_top,synth_cells,55219
ddc_top,timed_endpoints,70818
ddc_top,wire_length_um,5.14449e+06
ddc_top-ninth,bench_channel_msps,236.1
ddc_top-ninth,bench_traffic_end_ns,79424
ddc_top-ninth,bench_traffic_start_ns,28604
ddc_top-ninth,cell_area_um2,1.33277e+06
ddc_top-ninth,core_area_um2,5.54993e+06
ddc_top-ninth,die_area_um2,5.57642e+06
ddc_top-ninth,excepted_endpoints,29684
ddc_top-ninth,exceptions,19
ddc_top-ninth,hold_slack_ns,0.097885
ddc_top-ninth,max_delays_ns,8.47
ddc_top-ninth,period_ns,8.47
ddc_top-ninth,power_mw,93.8842
ddc_top-ninth,setup_slack_ns,0.279859
ddc_top-ninth,synth_cells,51685
ddc_top-ninth,timed_endpoints,67458
ddc_top-ninth,wire_length_um,4.43057e+06
ddc_top-posq,bench_channel_msps,236.1
ddc_top-posq,bench_traffic_end_ns,79424
ddc_top-posq,bench_traffic_start_ns,28604
ddc_top-posq,cell_area_um2,1.36516e+06
ddc_top-posq,core_area_um2,5.54993e+06
ddc_top-posq,die_area_um2,5.57642e+06
ddc_top-posq,excepted_endpoints,30684
ddc_top-posq,exceptions,19
ddc_top-posq,hold_slack_ns,0.076307
ddc_top-posq,max_delays_ns,8.47
ddc_top-posq,period_ns,8.47
ddc_top-posq,power_mw,65.2551
ddc_top-posq,setup_slack_ns,0.250743
ddc_top-posq,synth_cells,51008
ddc_top-posq,timed_endpoints,68969
ddc_top-posq,wire_length_um,4.74997e+06
