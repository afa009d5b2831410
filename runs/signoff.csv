name,figure,value
coil_group,bench_compute_from_ns,5269
coil_group,bench_compute_to_ns,84799
coil_group,bench_group_cycles,1280
coil_group,bench_rowset_cycles,57105
coil_group,cell_area_um2,4612.44
coil_group,core_area_um2,9654.23
coil_group,die_area_um2,10091.9
coil_group,excepted_endpoints,0
coil_group,exceptions,2
coil_group,hold_slack_ns,0.008636
coil_group,period_ns,0.709
coil_group,power_mw,57.5378
coil_group,setup_slack_ns,0.002801
coil_group,synth_cells,23139
coil_group,timed_endpoints,18800
coil_group,wire_length_um,142601
coil_group_respin,bench_compute_from_ns,5269
coil_group_respin,bench_compute_to_ns,84799
coil_group_respin,bench_group_cycles,1280
coil_group_respin,bench_rowset_cycles,57105
coil_group_respin,cell_area_um2,4612.44
coil_group_respin,core_area_um2,9654.23
coil_group_respin,die_area_um2,10091.9
coil_group_respin,excepted_endpoints,0
coil_group_respin,exceptions,2
coil_group_respin,hold_slack_ns,0.008636
coil_group_respin,period_ns,0.709
coil_group_respin,power_mw,57.5381
coil_group_respin,setup_slack_ns,0.002799
coil_group_respin,synth_cells,23239
coil_group_respin,timed_endpoints,18800
coil_group_respin,wire_length_um,142676
kspace_engine,bench_compute_from_ns,5269
kspace_engine,bench_compute_to_ns,84799
kspace_engine,bench_group_cycles,1280
kspace_engine,bench_rowset_cycles,57105
kspace_engine,cell_area_um2,4443.2
kspace_engine,core_area_um2,39949.2
kspace_engine,die_area_um2,94886.6
kspace_engine,excepted_endpoints,44
kspace_engine,exceptions,8
kspace_engine,hold_slack_ns,0.009393
kspace_engine,max_delays_ns,10.709
kspace_engine,period_ns,0.709
kspace_engine,power_mw,379.09
kspace_engine,setup_slack_ns,0.00601
kspace_engine,synth_cells,13074
kspace_engine,timed_endpoints,26434
kspace_engine,wire_length_um,572124
kspace_engine_compact,bench_compute_from_ns,5269
kspace_engine_compact,bench_compute_to_ns,84799
kspace_engine_compact,bench_group_cycles,1280
kspace_engine_compact,bench_rowset_cycles,57105
kspace_engine_compact,cell_area_um2,4360.32
kspace_engine_compact,core_area_um2,38830.6
kspace_engine_compact,die_area_um2,83329.9
kspace_engine_compact,excepted_endpoints,44
kspace_engine_compact,exceptions,8
kspace_engine_compact,hold_slack_ns,0.002967
kspace_engine_compact,max_delays_ns,10.709
kspace_engine_compact,period_ns,0.709
kspace_engine_compact,power_mw,379.978
kspace_engine_compact,setup_slack_ns,0.016629
kspace_engine_compact,synth_cells,13074
kspace_engine_compact,timed_endpoints,26370
kspace_engine_compact,wire_length_um,661610
kspace_engine_compact_respin,bench_compute_from_ns,5269
kspace_engine_compact_respin,bench_compute_to_ns,84799
kspace_engine_compact_respin,bench_group_cycles,1280
kspace_engine_compact_respin,bench_rowset_cycles,57105
kspace_engine_compact_respin,cell_area_um2,4360.32
kspace_engine_compact_respin,core_area_um2,38830.6
kspace_engine_compact_respin,die_area_um2,83329.9
kspace_engine_compact_respin,excepted_endpoints,52
kspace_engine_compact_respin,exceptions,8
kspace_engine_compact_respin,hold_slack_ns,0.002966
kspace_engine_compact_respin,max_delays_ns,10.709
kspace_engine_compact_respin,period_ns,0.709
kspace_engine_compact_respin,power_mw,379.979
kspace_engine_compact_respin,setup_slack_ns,0.016631
kspace_engine_compact_respin,synth_cells,13063
kspace_engine_compact_respin,timed_endpoints,26376
kspace_engine_compact_respin,wire_length_um,661851
kspace_engine_respin,bench_compute_from_ns,5269
kspace_engine_respin,bench_compute_to_ns,84799
kspace_engine_respin,bench_group_cycles,1280
kspace_engine_respin,bench_rowset_cycles,57105
kspace_engine_respin,cell_area_um2,4443.2
kspace_engine_respin,core_area_um2,39949.2
kspace_engine_respin,die_area_um2,94886.6
kspace_engine_respin,excepted_endpoints,52
kspace_engine_respin,exceptions,8
kspace_engine_respin,hold_slack_ns,0.005465
kspace_engine_respin,max_delays_ns,10.709
kspace_engine_respin,period_ns,0.709
kspace_engine_respin,power_mw,379.092
kspace_engine_respin,setup_slack_ns,0.006007
kspace_engine_respin,synth_cells,13063
kspace_engine_respin,timed_endpoints,26440
kspace_engine_respin,wire_length_um,572346
