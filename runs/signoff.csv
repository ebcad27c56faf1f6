name,figure,value
mlse_tile,bench_decided_symbols_per_cycle,25.6
mlse_tile,bench_txb_latency_cycles,6
mlse_tile,cell_area_um2,5431.92
mlse_tile,core_area_um2,10517.2
mlse_tile,die_area_um2,10973.5
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,3
mlse_tile,hold_slack_ns,0.000618
mlse_tile,period_ns,1.176
mlse_tile,power_mw,17.6585
mlse_tile,setup_slack_ns,0.04321
mlse_tile,synth_cells,31392
mlse_tile,timed_endpoints,34372
mlse_tile,wire_length_um,239066
mlse_tile_950,bench_decided_symbols_per_cycle,25.6
mlse_tile_950,bench_txb_latency_cycles,6
mlse_tile_950,cell_area_um2,5432.42
mlse_tile_950,core_area_um2,10517.2
mlse_tile_950,die_area_um2,10973.5
mlse_tile_950,excepted_endpoints,0
mlse_tile_950,exceptions,3
mlse_tile_950,hold_slack_ns,0.001531
mlse_tile_950,period_ns,1.052
mlse_tile_950,power_mw,20.1506
mlse_tile_950,setup_slack_ns,0.011807
mlse_tile_950,synth_cells,31392
mlse_tile_950,timed_endpoints,34372
mlse_tile_950,wire_length_um,239429
mlse_tile_spare,bench_decided_symbols_per_cycle,25.6
mlse_tile_spare,bench_txb_latency_cycles,6
mlse_tile_spare,cell_area_um2,5432.03
mlse_tile_spare,core_area_um2,10517.2
mlse_tile_spare,die_area_um2,10973.5
mlse_tile_spare,excepted_endpoints,0
mlse_tile_spare,exceptions,3
mlse_tile_spare,hold_slack_ns,0.000626
mlse_tile_spare,period_ns,1.176
mlse_tile_spare,power_mw,17.6497
mlse_tile_spare,setup_slack_ns,0.042818
mlse_tile_spare,synth_cells,31392
mlse_tile_spare,timed_endpoints,34372
mlse_tile_spare,wire_length_um,239070
mlse_top,bench_decided_symbols_per_cycle,25.6
mlse_top,bench_txb_latency_cycles,6
mlse_top,cell_area_um2,3410.5
mlse_top,core_area_um2,104403
mlse_top,die_area_um2,104807
mlse_top,excepted_endpoints,1048
mlse_top,exceptions,10
mlse_top,hold_slack_ns,0.007473
mlse_top,max_delays_ns,1.176
mlse_top,period_ns,1.176
mlse_top,power_mw,158.082
mlse_top,setup_slack_ns,0.095602
mlse_top,synth_cells,13510
mlse_top,timed_endpoints,37827
mlse_top,wire_length_um,441260
mlse_top_950,bench_decided_symbols_per_cycle,25.6
mlse_top_950,bench_txb_latency_cycles,6
mlse_top_950,cell_area_um2,3357.74
mlse_top_950,core_area_um2,104403
mlse_top_950,die_area_um2,104807
mlse_top_950,excepted_endpoints,1052
mlse_top_950,exceptions,10
mlse_top_950,hold_slack_ns,0.004937
mlse_top_950,max_delays_ns,1.052
mlse_top_950,period_ns,1.052
mlse_top_950,power_mw,179.854
mlse_top_950,setup_slack_ns,0.021768
mlse_top_950,synth_cells,13527
mlse_top_950,timed_endpoints,37842
mlse_top_950,wire_length_um,442443
mlse_top_950_fix,bench_decided_symbols_per_cycle,25.6
mlse_top_950_fix,bench_txb_latency_cycles,6
mlse_top_950_fix,cell_area_um2,3360.62
mlse_top_950_fix,core_area_um2,104403
mlse_top_950_fix,die_area_um2,104807
mlse_top_950_fix,excepted_endpoints,1034
mlse_top_950_fix,exceptions,10
mlse_top_950_fix,hold_slack_ns,0.005083
mlse_top_950_fix,max_delays_ns,1.052
mlse_top_950_fix,period_ns,1.052
mlse_top_950_fix,power_mw,179.861
mlse_top_950_fix,setup_slack_ns,0.021815
mlse_top_950_fix,synth_cells,13417
mlse_top_950_fix,timed_endpoints,37844
mlse_top_950_fix,wire_length_um,442533
mlse_top_fix,bench_decided_symbols_per_cycle,25.6
mlse_top_fix,bench_txb_latency_cycles,6
mlse_top_fix,cell_area_um2,3428.06
mlse_top_fix,core_area_um2,104403
mlse_top_fix,die_area_um2,104807
mlse_top_fix,excepted_endpoints,1034
mlse_top_fix,exceptions,10
mlse_top_fix,hold_slack_ns,0.005016
mlse_top_fix,max_delays_ns,1.176
mlse_top_fix,period_ns,1.176
mlse_top_fix,power_mw,157.94
mlse_top_fix,setup_slack_ns,0.105199
mlse_top_fix,synth_cells,13417
mlse_top_fix,timed_endpoints,37844
mlse_top_fix,wire_length_um,443015
mlse_top_freeze,bench_decided_symbols_per_cycle,25.6
mlse_top_freeze,bench_txb_latency_cycles,6
mlse_top_freeze,cell_area_um2,3357.74
mlse_top_freeze,core_area_um2,104403
mlse_top_freeze,die_area_um2,104807
mlse_top_freeze,excepted_endpoints,1052
mlse_top_freeze,exceptions,10
mlse_top_freeze,hold_slack_ns,0.004937
mlse_top_freeze,max_delays_ns,1.176
mlse_top_freeze,period_ns,1.176
mlse_top_freeze,power_mw,157.996
mlse_top_freeze,setup_slack_ns,0.113901
mlse_top_freeze,synth_cells,13527
mlse_top_freeze,timed_endpoints,37842
mlse_top_freeze,wire_length_um,442443
mlse_top_spare,bench_decided_symbols_per_cycle,25.6
mlse_top_spare,bench_txb_latency_cycles,6
mlse_top_spare,cell_area_um2,3425.19
mlse_top_spare,core_area_um2,104403
mlse_top_spare,die_area_um2,104807
mlse_top_spare,excepted_endpoints,1052
mlse_top_spare,exceptions,10
mlse_top_spare,hold_slack_ns,0.004514
mlse_top_spare,max_delays_ns,1.176
mlse_top_spare,period_ns,1.176
mlse_top_spare,power_mw,157.934
mlse_top_spare,setup_slack_ns,0.113873
mlse_top_spare,synth_cells,13527
mlse_top_spare,timed_endpoints,37842
mlse_top_spare,wire_length_um,442916
