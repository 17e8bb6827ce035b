name,figure,value
engine,bench_channel_msps,11.0006
engine,cell_area_um2,756882
engine,core_area_um2,3.40289e+06
engine,die_area_um2,3.4293e+06
engine,excepted_endpoints,246
engine,exceptions,8
engine,hold_slack_ns,0.057833
engine,max_delays_ns,5
engine,period_ns,11.363
engine,power_mw,33.4755
engine,setup_slack_ns,0.763357
engine,synth_cells,29667
engine,timed_endpoints,27929
engine,wire_length_um,2.07315e+06
