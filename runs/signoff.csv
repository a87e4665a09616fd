name,figure,value
dedup_engine,bench_merge_records_per_cycle,0.9798
dedup_engine,cell_area_um2,15395.4
dedup_engine,core_area_um2,51559
dedup_engine,die_area_um2,53581.5
dedup_engine,excepted_endpoints,0
dedup_engine,exceptions,1
dedup_engine,hold_slack_ns,0.005012
dedup_engine,period_ns,1
dedup_engine,power_mw,57.2759
dedup_engine,setup_slack_ns,0.001871
dedup_engine,synth_cells,98036
dedup_engine,timed_endpoints,94970
dedup_engine,wire_length_um,823402
dedup_engine_eco,bench_merge_records_per_cycle,0.9798
dedup_engine_eco,cell_area_um2,15397.1
dedup_engine_eco,core_area_um2,51559
dedup_engine_eco,die_area_um2,53581.5
dedup_engine_eco,excepted_endpoints,0
dedup_engine_eco,exceptions,1
dedup_engine_eco,hold_slack_ns,0.005094
dedup_engine_eco,period_ns,1
dedup_engine_eco,power_mw,57.6191
dedup_engine_eco,setup_slack_ns,0.00717
dedup_engine_eco,synth_cells,98036
dedup_engine_eco,timed_endpoints,94970
dedup_engine_eco,wire_length_um,823401
