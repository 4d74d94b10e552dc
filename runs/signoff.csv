name,figure,value
pelite_bpc,bench_blocks,768
pelite_bpc,bench_cycles,13141
pelite_bpc,bench_peak_records_waiting,5
pelite_bpc,bench_stall_cycles,0
pelite_bpc,bench_steady_from_ns,19443.8
pelite_bpc,bench_steady_to_ns,109031
pelite_bpc,cell_area_um2,451282
pelite_bpc,core_area_um2,3.3989e+06
pelite_bpc,die_area_um2,3.48261e+06
pelite_bpc,excepted_endpoints,1263
pelite_bpc,exceptions,16
pelite_bpc,hold_slack_ns,0.079554
pelite_bpc,max_delays_ns,8
pelite_bpc,outline_aspect,2.00117
pelite_bpc,period_ns,12.5
pelite_bpc,power_mw,110.245
pelite_bpc,setup_slack_ns,0.068912
pelite_bpc,synth_cells,38996
pelite_bpc,timed_endpoints,31189
pelite_bpc,wire_length_um,2.67063e+06
