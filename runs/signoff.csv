name,figure,value
gunnlod_core,bench_sustained_mhits,25
gunnlod_core,cell_area_um2,741266
gunnlod_core,core_area_um2,2.76144e+06
gunnlod_core,die_area_um2,2.81233e+06
gunnlod_core,excepted_endpoints,908
gunnlod_core,exceptions,32
gunnlod_core,hold_slack_ns,0.053319
gunnlod_core,max_delays_ns,126.02
gunnlod_core,period_ns,8.51
gunnlod_core,power_mw,26.966
gunnlod_core,setup_slack_ns,0.157378
gunnlod_core,synth_cells,32285
gunnlod_core,timed_endpoints,65330
gunnlod_core,wire_length_um,2.23241e+06
