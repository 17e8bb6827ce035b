name,figure,value
engine,bench_channel_msps,5.5003
engine,cell_area_um2,660474
engine,core_area_um2,3.22166e+06
engine,die_area_um2,3.24739e+06
engine,excepted_endpoints,250
engine,exceptions,8
engine,hold_slack_ns,0.050006
engine,max_delays_ns,5
engine,period_ns,11.363
engine,power_mw,29.9609
engine,setup_slack_ns,0.682537
engine,synth_cells,25279
engine,timed_endpoints,27156
engine,wire_length_um,1.94753e+06
spectrometer,bench_channel_msps,5.5003
spectrometer,cell_area_um2,465631
spectrometer,core_area_um2,1.68211e+07
spectrometer,die_area_um2,1.6897e+07
spectrometer,excepted_endpoints,6496
spectrometer,exceptions,15
spectrometer,hold_slack_ns,0.010543
spectrometer,max_delays_ns,26.363
spectrometer,period_ns,11.363
spectrometer,power_mw,135.908
spectrometer,setup_slack_ns,0.610372
spectrometer,synth_cells,12350
spectrometer,timed_endpoints,23878
spectrometer,wire_length_um,3.34642e+06
