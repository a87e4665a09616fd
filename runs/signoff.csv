name,figure,value
dedup_engine,bench_merge_records_per_cycle,0.9798
dedup_engine,cell_area_um2,15472.7
dedup_engine,core_area_um2,51559
dedup_engine,die_area_um2,53581.5
dedup_engine,excepted_endpoints,0
dedup_engine,exceptions,2
dedup_engine,hold_slack_ns,0.005466
dedup_engine,period_ns,1
dedup_engine,power_mw,57.2897
dedup_engine,setup_slack_ns,0.001468
dedup_engine,synth_cells,97976
dedup_engine,timed_endpoints,76448
dedup_engine,wire_length_um,843391
dedup_engine_eco,bench_merge_records_per_cycle,0.9798
dedup_engine_eco,cell_area_um2,14941.3
dedup_engine_eco,core_area_um2,51559
dedup_engine_eco,die_area_um2,53581.5
dedup_engine_eco,excepted_endpoints,0
dedup_engine_eco,exceptions,2
dedup_engine_eco,hold_slack_ns,0.005748
dedup_engine_eco,period_ns,1
dedup_engine_eco,power_mw,90.7577
dedup_engine_eco,setup_slack_ns,0.004661
dedup_engine_eco,synth_cells,97838
dedup_engine_eco,timed_endpoints,74822
dedup_engine_eco,wire_length_um,780815
