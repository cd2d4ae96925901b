name,figure,value
griffin_xae,bench_merge_cycles_per_kdesc,1000
griffin_xae,bench_xfer_rdy_link_cycles,6
griffin_xae,cell_area_um2,7349.57
griffin_xae,core_area_um2,39534.2
griffin_xae,die_area_um2,41318.6
griffin_xae,excepted_endpoints,1861
griffin_xae,exceptions,47
griffin_xae,hold_slack_ns,0.006098
griffin_xae,max_delays_ns,1
griffin_xae,period_ns,1
griffin_xae,power_mw,86.1574
griffin_xae,setup_slack_ns,0.024034
griffin_xae,synth_cells,38144
griffin_xae,timed_endpoints,58031
griffin_xae,wire_length_um,731079
