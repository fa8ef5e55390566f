name,figure,value
nlc,bench_record_cycles,10752
nlc,bench_steady_end_ns,75931
nlc,bench_steady_start_ns,27064
nlc,cell_area_um2,10475.1
nlc,core_area_um2,40705.6
nlc,die_area_um2,41154.8
nlc,excepted_endpoints,40
nlc,exceptions,9
nlc,hold_slack_ns,0.007128
nlc,max_delays_ns,0.909
nlc,period_ns,0.909
nlc,power_mw,101.073
nlc,setup_slack_ns,0.008833
nlc,synth_cells,70318
nlc,timed_endpoints,51945
nlc,wire_length_um,422886
