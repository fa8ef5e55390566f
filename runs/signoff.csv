name,figure,value
nlc,bench_record_cycles,10752
nlc,bench_steady_end_ns,75939
nlc,bench_steady_start_ns,27071
nlc,cell_area_um2,10535.2
nlc,core_area_um2,40705.6
nlc,die_area_um2,41154.8
nlc,excepted_endpoints,40
nlc,exceptions,9
nlc,hold_slack_ns,0.000635
nlc,max_delays_ns,0.909
nlc,period_ns,0.909
nlc,power_mw,98.6801
nlc,setup_slack_ns,-0.010461
nlc,synth_cells,70035
nlc,timed_endpoints,52196
nlc,wire_length_um,424837
