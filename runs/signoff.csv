name,figure,value
nrx_head,bench_tile_cycles,85656
nrx_head,bench_workload_cycles,480276
nrx_head,cell_area_um2,12365.3
nrx_head,core_area_um2,26297.2
nrx_head,die_area_um2,26336.4
nrx_head,excepted_endpoints,0
nrx_head,exceptions,2
nrx_head,hold_slack_ns,0.00456
nrx_head,period_ns,0.8889
nrx_head,power_mw,45.0815
nrx_head,setup_slack_ns,0.015331
nrx_head,synth_cells,80514
nrx_head,timed_endpoints,32868
nrx_head,wire_length_um,452201
nrx_lane,bench_tile_cycles,85656
nrx_lane,bench_workload_cycles,480276
nrx_lane,cell_area_um2,9017.69
nrx_lane,core_area_um2,24023.2
nrx_lane,die_area_um2,24111.8
nrx_lane,excepted_endpoints,0
nrx_lane,exceptions,2
nrx_lane,hold_slack_ns,0.00897
nrx_lane,period_ns,0.8889
nrx_lane,power_mw,45.9972
nrx_lane,setup_slack_ns,0.005288
nrx_lane,synth_cells,59941
nrx_lane,timed_endpoints,31218
nrx_lane,wire_length_um,356690
slough_nrx,bench_tile_cycles,85656
slough_nrx,bench_workload_cycles,480276
slough_nrx,cell_area_um2,1239.62
slough_nrx,core_area_um2,156764
slough_nrx,die_area_um2,156764
slough_nrx,excepted_endpoints,52
slough_nrx,exceptions,8
slough_nrx,hold_slack_ns,0.006345
slough_nrx,max_delays_ns,5.8889
slough_nrx,period_ns,0.8889
slough_nrx,power_mw,235.344
slough_nrx,setup_slack_ns,0.049458
slough_nrx,synth_cells,5291
slough_nrx,timed_endpoints,9318
slough_nrx,wire_length_um,413127
