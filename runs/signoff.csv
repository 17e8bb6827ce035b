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
spectrometer,bench_channel_msps,11.0006
spectrometer,cell_area_um2,429514
spectrometer,core_area_um2,1.76376e+07
spectrometer,die_area_um2,1.77147e+07
spectrometer,excepted_endpoints,5898
spectrometer,exceptions,15
spectrometer,hold_slack_ns,0.064527
spectrometer,max_delays_ns,26.363
spectrometer,period_ns,11.363
spectrometer,power_mw,150.82
spectrometer,setup_slack_ns,0.144098
spectrometer,synth_cells,11985
spectrometer,timed_endpoints,21924
spectrometer,wire_length_um,3.54289e+06
