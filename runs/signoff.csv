name,figure,value
coil_group,bench_compute_from_ns,5269
coil_group,bench_compute_to_ns,84799
coil_group,bench_group_cycles,1280
coil_group,bench_rowset_cycles,57105
coil_group,cell_area_um2,4669.77
coil_group,core_area_um2,9654.23
coil_group,die_area_um2,10091.9
coil_group,excepted_endpoints,0
coil_group,exceptions,2
coil_group,hold_slack_ns,0.009213
coil_group,period_ns,0.709
coil_group,power_mw,57.2159
coil_group,setup_slack_ns,0.014142
coil_group,synth_cells,23139
coil_group,timed_endpoints,18800
coil_group,wire_length_um,138661
kspace_engine,bench_compute_from_ns,5269
kspace_engine,bench_compute_to_ns,84799
kspace_engine,bench_group_cycles,1280
kspace_engine,bench_rowset_cycles,57105
kspace_engine,cell_area_um2,4619.57
kspace_engine,core_area_um2,39949.2
kspace_engine,die_area_um2,94886.6
kspace_engine,excepted_endpoints,44
kspace_engine,exceptions,8
kspace_engine,hold_slack_ns,0.008162
kspace_engine,max_delays_ns,10.709
kspace_engine,period_ns,0.709
kspace_engine,power_mw,377.446
kspace_engine,setup_slack_ns,0.027577
kspace_engine,synth_cells,13025
kspace_engine,timed_endpoints,26430
kspace_engine,wire_length_um,558442
