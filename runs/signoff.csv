name,figure,value
griffin_xae,bench_merge_cycles_per_kdesc,1000
griffin_xae,bench_xfer_rdy_link_cycles,6
griffin_xae,cell_area_um2,7348.2
griffin_xae,core_area_um2,39534.2
griffin_xae,die_area_um2,41318.6
griffin_xae,excepted_endpoints,1861
griffin_xae,exceptions,47
griffin_xae,hold_slack_ns,0.004741
griffin_xae,max_delays_ns,1
griffin_xae,period_ns,1
griffin_xae,power_mw,86.1504
griffin_xae,setup_slack_ns,0.027442
griffin_xae,synth_cells,38761
griffin_xae,timed_endpoints,58556
griffin_xae,wire_length_um,750604
