name,figure,value
vbf_slice,bench_idle_end_ns,63327
vbf_slice,bench_idle_start_ns,3335
vbf_slice,bench_pass_cycles,32804
vbf_slice,cell_area_um2,355129
vbf_slice,core_area_um2,1.72397e+06
vbf_slice,die_area_um2,1.73174e+06
vbf_slice,excepted_endpoints,96
vbf_slice,exceptions,5
vbf_slice,hold_slack_ns,0.085269
vbf_slice,max_delays_ns,40
vbf_slice,period_ns,10
vbf_slice,power_mw,51.5575
vbf_slice,setup_slack_ns,1.37053
vbf_slice,synth_cells,13858
vbf_slice,timed_endpoints,29051
vbf_slice,wire_length_um,1.02798e+06
vbf_slice_b,bench_idle_end_ns,63387
vbf_slice_b,bench_idle_start_ns,3395
vbf_slice_b,bench_pass_cycles,32804
vbf_slice_b,cell_area_um2,364660
vbf_slice_b,core_area_um2,1.72397e+06
vbf_slice_b,die_area_um2,1.73174e+06
vbf_slice_b,excepted_endpoints,96
vbf_slice_b,exceptions,5
vbf_slice_b,hold_slack_ns,0.056237
vbf_slice_b,max_delays_ns,40
vbf_slice_b,period_ns,10
vbf_slice_b,power_mw,52.0625
vbf_slice_b,setup_slack_ns,1.04022
vbf_slice_b,synth_cells,13749
vbf_slice_b,timed_endpoints,29051
vbf_slice_b,wire_length_um,1.05821e+06
vbf_slice_eco,bench_idle_end_ns,63327
vbf_slice_eco,bench_idle_start_ns,3335
vbf_slice_eco,bench_pass_cycles,32804
vbf_slice_eco,cell_area_um2,362797
vbf_slice_eco,core_area_um2,1.72397e+06
vbf_slice_eco,die_area_um2,1.73174e+06
vbf_slice_eco,excepted_endpoints,96
vbf_slice_eco,exceptions,5
vbf_slice_eco,hold_slack_ns,0.096477
vbf_slice_eco,max_delays_ns,40
vbf_slice_eco,period_ns,10
vbf_slice_eco,power_mw,51.9724
vbf_slice_eco,setup_slack_ns,0.747739
vbf_slice_eco,synth_cells,14345
vbf_slice_eco,timed_endpoints,29051
vbf_slice_eco,wire_length_um,1.0364e+06
vbf_top,bench_idle_end_ns,63327
vbf_top,bench_idle_start_ns,3335
vbf_top,bench_pass_cycles,32804
vbf_top,cell_area_um2,493662
vbf_top,core_area_um2,9.2412e+06
vbf_top,die_area_um2,9.34987e+06
vbf_top,excepted_endpoints,5684
vbf_top,exceptions,9
vbf_top,hold_slack_ns,0.06433
vbf_top,max_delays_ns,70
vbf_top,period_ns,10
vbf_top,power_mw,235.025
vbf_top,setup_slack_ns,0.235421
vbf_top,synth_cells,20350
vbf_top,timed_endpoints,46087
vbf_top,wire_length_um,2.6066e+06
vbf_top_b,bench_idle_end_ns,63387
vbf_top_b,bench_idle_start_ns,3395
vbf_top_b,bench_pass_cycles,32804
vbf_top_b,cell_area_um2,520419
vbf_top_b,core_area_um2,9.2412e+06
vbf_top_b,die_area_um2,9.34987e+06
vbf_top_b,excepted_endpoints,5734
vbf_top_b,exceptions,11
vbf_top_b,hold_slack_ns,0.149201
vbf_top_b,max_delays_ns,70
vbf_top_b,period_ns,10
vbf_top_b,power_mw,237.05
vbf_top_b,setup_slack_ns,0.3484
vbf_top_b,synth_cells,20667
vbf_top_b,timed_endpoints,46138
vbf_top_b,wire_length_um,2.62769e+06
vbf_top_eco,bench_idle_end_ns,63327
vbf_top_eco,bench_idle_start_ns,3335
vbf_top_eco,bench_pass_cycles,32804
vbf_top_eco,cell_area_um2,505630
vbf_top_eco,core_area_um2,9.2412e+06
vbf_top_eco,die_area_um2,9.34987e+06
vbf_top_eco,excepted_endpoints,5684
vbf_top_eco,exceptions,9
vbf_top_eco,hold_slack_ns,0.0839
vbf_top_eco,max_delays_ns,70
vbf_top_eco,period_ns,10
vbf_top_eco,power_mw,237.09
vbf_top_eco,setup_slack_ns,0.145539
vbf_top_eco,synth_cells,20507
vbf_top_eco,timed_endpoints,46087
vbf_top_eco,wire_length_um,2.63042e+06
vbf_top_eco2,bench_idle_end_ns,63327
vbf_top_eco2,bench_idle_start_ns,3335
vbf_top_eco2,bench_pass_cycles,32804
vbf_top_eco2,cell_area_um2,505898
vbf_top_eco2,core_area_um2,9.2412e+06
vbf_top_eco2,die_area_um2,9.34987e+06
vbf_top_eco2,excepted_endpoints,5684
vbf_top_eco2,exceptions,9
vbf_top_eco2,hold_slack_ns,0.083926
vbf_top_eco2,max_delays_ns,70
vbf_top_eco2,period_ns,10
vbf_top_eco2,power_mw,237.106
vbf_top_eco2,setup_slack_ns,0.145556
vbf_top_eco2,synth_cells,20694
vbf_top_eco2,timed_endpoints,46087
vbf_top_eco2,wire_length_um,2.63875e+06
