name,figure,value
griffin_xae,bench_mbist_bank_end_ns,43009.7
griffin_xae,bench_mbist_bank_start_ns,37889.7
griffin_xae,bench_mbist_end_ns,49413.7
griffin_xae,bench_mbist_restore_end_ns,49671.7
griffin_xae,bench_mbist_restore_start_ns,49413.7
griffin_xae,bench_mbist_start_ns,2049.65
griffin_xae,bench_merge_cycles_per_kdesc,1000
griffin_xae,bench_xfer_rdy_link_cycles,6
griffin_xae,cell_area_um2,8924.4
griffin_xae,core_area_um2,39534.2
griffin_xae,die_area_um2,41318.6
griffin_xae,excepted_endpoints,1905
griffin_xae,exceptions,48
griffin_xae,hold_slack_ns,0.009462
griffin_xae,max_delays_ns,1
griffin_xae,multicycles,3
griffin_xae,period_ns,1
griffin_xae,power_mw,89.243
griffin_xae,setup_slack_ns,0
griffin_xae,synth_cells,46379
griffin_xae,timed_endpoints,77831
griffin_xae,wire_length_um,916246
