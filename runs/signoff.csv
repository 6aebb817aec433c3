name,figure,value
gunnlod,bench_sustained_mhits,25.746
gunnlod,cell_area_um2,212.285
gunnlod,core_area_um2,3.13078e+06
gunnlod,die_area_um2,6.1504e+06
gunnlod,excepted_endpoints,18
gunnlod,exceptions,8
gunnlod,hold_slack_ns,0.326885
gunnlod,max_delays_ns,48.51
gunnlod,period_ns,8.51
gunnlod,power_mw,61.8186
gunnlod,setup_slack_ns,2.11698
gunnlod,synth_cells,39
gunnlod,timed_endpoints,93
gunnlod,wire_length_um,18830.1
gunnlod-compact,bench_sustained_mhits,25.746
gunnlod-compact,cell_area_um2,212.285
gunnlod-compact,core_area_um2,2.68373e+06
gunnlod-compact,die_area_um2,5.5225e+06
gunnlod-compact,excepted_endpoints,18
gunnlod-compact,exceptions,8
gunnlod-compact,hold_slack_ns,0.317175
gunnlod-compact,max_delays_ns,48.51
gunnlod-compact,period_ns,8.51
gunnlod-compact,power_mw,48.6569
gunnlod-compact,setup_slack_ns,2.09338
gunnlod-compact,synth_cells,39
gunnlod-compact,timed_endpoints,93
gunnlod-compact,wire_length_um,16606.2
gunnlod-eco,bench_sustained_mhits,25.746
gunnlod-eco,cell_area_um2,212.285
gunnlod-eco,core_area_um2,3.13078e+06
gunnlod-eco,die_area_um2,6.1504e+06
gunnlod-eco,excepted_endpoints,18
gunnlod-eco,exceptions,8
gunnlod-eco,hold_slack_ns,0.326885
gunnlod-eco,max_delays_ns,48.51
gunnlod-eco,period_ns,8.51
gunnlod-eco,power_mw,61.8072
gunnlod-eco,setup_slack_ns,2.11698
gunnlod-eco,synth_cells,39
gunnlod-eco,timed_endpoints,93
gunnlod-eco,wire_length_um,18830.1
gunnlod_core,bench_sustained_mhits,25.746
gunnlod_core,cell_area_um2,762924
gunnlod_core,core_area_um2,2.76144e+06
gunnlod_core,die_area_um2,2.81233e+06
gunnlod_core,excepted_endpoints,910
gunnlod_core,exceptions,32
gunnlod_core,hold_slack_ns,0.063583
gunnlod_core,max_delays_ns,166.02
gunnlod_core,period_ns,8.51
gunnlod_core,power_mw,27.9219
gunnlod_core,setup_slack_ns,1.57207
gunnlod_core,synth_cells,32159
gunnlod_core,timed_endpoints,65327
gunnlod_core,wire_length_um,2.43028e+06
gunnlod_core-compact,bench_sustained_mhits,25.746
gunnlod_core-compact,cell_area_um2,716443
gunnlod_core-compact,core_area_um2,2.48469e+06
gunnlod_core-compact,die_area_um2,2.53297e+06
gunnlod_core-compact,excepted_endpoints,910
gunnlod_core-compact,exceptions,32
gunnlod_core-compact,hold_slack_ns,0.052423
gunnlod_core-compact,max_delays_ns,166.02
gunnlod_core-compact,period_ns,8.51
gunnlod_core-compact,power_mw,14.7744
gunnlod_core-compact,setup_slack_ns,1.69532
gunnlod_core-compact,synth_cells,26744
gunnlod_core-compact,timed_endpoints,65471
gunnlod_core-compact,wire_length_um,2.35159e+06
gunnlod_core-eco,bench_sustained_mhits,25.746
gunnlod_core-eco,cell_area_um2,762924
gunnlod_core-eco,core_area_um2,2.76144e+06
gunnlod_core-eco,die_area_um2,2.81233e+06
gunnlod_core-eco,excepted_endpoints,912
gunnlod_core-eco,exceptions,34
gunnlod_core-eco,hold_slack_ns,0.064479
gunnlod_core-eco,max_delays_ns,166.02
gunnlod_core-eco,period_ns,8.51
gunnlod_core-eco,power_mw,27.9239
gunnlod_core-eco,setup_slack_ns,1.57206
gunnlod_core-eco,synth_cells,32124
gunnlod_core-eco,timed_endpoints,65345
gunnlod_core-eco,wire_length_um,2.43517e+06
