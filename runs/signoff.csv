name,figure,value
nlc,bench_record_cycles,10752
nlc,bench_steady_end_ns,75931
nlc,bench_steady_start_ns,27064
nlc,cell_area_um2,10489.1
nlc,core_area_um2,40705.6
nlc,die_area_um2,41154.8
nlc,excepted_endpoints,40
nlc,exceptions,9
nlc,hold_slack_ns,0.006392
nlc,max_delays_ns,0.909
nlc,period_ns,0.909
nlc,power_mw,100.783
nlc,setup_slack_ns,0.00529
nlc,synth_cells,70265
nlc,timed_endpoints,51985
nlc,wire_length_um,422791
