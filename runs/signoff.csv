name,figure,value
rbd,bench_start_latency,6
rbd,bench_tile_cycles,543
rbd,cell_area_um2,1.13746e+06
rbd,core_area_um2,3.12895e+06
rbd,die_area_um2,3.21135e+06
rbd,excepted_endpoints,14442
rbd,exceptions,10
rbd,hold_slack_ns,0.023748
rbd,max_delays_ns,7
rbd,period_ns,7.142
rbd,power_mw,104.655
rbd,setup_slack_ns,0.261642
rbd,synth_cells,53440
rbd,timed_endpoints,46635
rbd,wire_length_um,4.00801e+06
rbd_150,bench_start_latency,6
rbd_150,bench_tile_cycles,555
rbd_150,cell_area_um2,1.14688e+06
rbd_150,core_area_um2,3.12895e+06
rbd_150,die_area_um2,3.21135e+06
rbd_150,excepted_endpoints,14440
rbd_150,exceptions,10
rbd_150,hold_slack_ns,0.04392
rbd_150,max_delays_ns,6.5
rbd_150,period_ns,6.666
rbd_150,power_mw,111.105
rbd_150,setup_slack_ns,0.096121
rbd_150,synth_cells,53440
rbd_150,timed_endpoints,46634
rbd_150,wire_length_um,3.99659e+06
rbd_eco1,bench_start_latency,6
rbd_eco1,bench_tile_cycles,525
rbd_eco1,cell_area_um2,960781
rbd_eco1,core_area_um2,3.12895e+06
rbd_eco1,die_area_um2,3.21135e+06
rbd_eco1,excepted_endpoints,14878
rbd_eco1,exceptions,10
rbd_eco1,hold_slack_ns,0.047666
rbd_eco1,max_delays_ns,7
rbd_eco1,period_ns,7.142
rbd_eco1,power_mw,103.64
rbd_eco1,setup_slack_ns,0.449853
rbd_eco1,synth_cells,40409
rbd_eco1,timed_endpoints,44925
rbd_eco1,wire_length_um,3.13291e+06
rbd_eco2,bench_start_latency,6
rbd_eco2,bench_tile_cycles,525
rbd_eco2,cell_area_um2,960781
rbd_eco2,core_area_um2,3.12895e+06
rbd_eco2,die_area_um2,3.21135e+06
rbd_eco2,excepted_endpoints,14880
rbd_eco2,exceptions,10
rbd_eco2,hold_slack_ns,0.047666
rbd_eco2,max_delays_ns,7
rbd_eco2,period_ns,7.142
rbd_eco2,power_mw,103.65
rbd_eco2,setup_slack_ns,0.449853
rbd_eco2,synth_cells,40311
rbd_eco2,timed_endpoints,44931
rbd_eco2,wire_length_um,3.13305e+06
rbd_lp,bench_start_latency,6
rbd_lp,bench_tile_cycles,635
rbd_lp,cell_area_um2,966986
rbd_lp,core_area_um2,3.12895e+06
rbd_lp,die_area_um2,3.21135e+06
rbd_lp,excepted_endpoints,14184
rbd_lp,exceptions,10
rbd_lp,hold_slack_ns,0.033459
rbd_lp,max_delays_ns,7
rbd_lp,period_ns,7.142
rbd_lp,power_mw,74.0206
rbd_lp,setup_slack_ns,0.295366
rbd_lp,synth_cells,34698
rbd_lp,timed_endpoints,46062
rbd_lp,wire_length_um,3.12033e+06
