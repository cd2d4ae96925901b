name,figure,value
griffin_xae,bench_merge_cycles_per_kdesc,1000
griffin_xae,bench_xfer_rdy_link_cycles,6
griffin_xae,cell_area_um2,7451.69
griffin_xae,core_area_um2,39534.2
griffin_xae,die_area_um2,41318.6
griffin_xae,excepted_endpoints,8540
griffin_xae,exceptions,40
griffin_xae,hold_slack_ns,-0.00691
griffin_xae,max_delays_ns,1
griffin_xae,period_ns,1
griffin_xae,power_mw,84.5549
griffin_xae,setup_slack_ns,0.027566
griffin_xae,synth_cells,38144
griffin_xae,timed_endpoints,56513
griffin_xae,wire_length_um,743645
