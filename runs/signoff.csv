name,figure,value
pelite_bpc,bench_blocks,768
pelite_bpc,bench_cycles,13141
pelite_bpc,bench_peak_records_waiting,5
pelite_bpc,bench_stall_cycles,0
pelite_bpc,bench_steady_from_ns,19443.8
pelite_bpc,bench_steady_to_ns,109031
pelite_bpc,cell_area_um2,425881
pelite_bpc,core_area_um2,3.38219e+06
pelite_bpc,die_area_um2,3.46562e+06
pelite_bpc,excepted_endpoints,1265
pelite_bpc,exceptions,16
pelite_bpc,hold_slack_ns,-0.305807
pelite_bpc,max_delays_ns,8
pelite_bpc,period_ns,12.5
pelite_bpc,power_mw,106.903
pelite_bpc,setup_slack_ns,-5.93074
pelite_bpc,synth_cells,38656
pelite_bpc,timed_endpoints,28733
pelite_bpc,wire_length_um,3.55221e+06
