name,figure,value
ring_conc,bench_interp_cycles,275
ring_conc,bench_slot_latency_ring_cycles,4
ring_conc,cell_area_um2,500424
ring_conc,core_area_um2,1.16167e+06
ring_conc,die_area_um2,1.20436e+06
ring_conc,excepted_endpoints,0
ring_conc,exceptions,3
ring_conc,hold_slack_ns,0.090824
ring_conc,period_ns,8.333
ring_conc,power_mw,21.313
ring_conc,setup_slack_ns,0.284818
ring_conc,synth_cells,21612
ring_conc,timed_endpoints,42486
ring_conc,wire_length_um,1.39333e+06
ring_conc_133,bench_interp_cycles,275
ring_conc_133,bench_missed_results,0
ring_conc_133,bench_slot_latency_ring_cycles,4
ring_conc_133,cell_area_um2,499408
ring_conc_133,core_area_um2,1.1448e+06
ring_conc_133,die_area_um2,1.18718e+06
ring_conc_133,excepted_endpoints,0
ring_conc_133,exceptions,3
ring_conc_133,hold_slack_ns,0.083754
ring_conc_133,period_ns,7.5
ring_conc_133,power_mw,15.2874
ring_conc_133,setup_slack_ns,0.257488
ring_conc_133,synth_cells,19600
ring_conc_133,timed_endpoints,44091
ring_conc_133,wire_length_um,1.33133e+06
ring_conc_22,bench_interp_cycles,275
ring_conc_22,bench_missed_results,0
ring_conc_22,bench_slot_latency_ring_cycles,4
ring_conc_22,cell_area_um2,513049
ring_conc_22,core_area_um2,1.1448e+06
ring_conc_22,die_area_um2,1.18718e+06
ring_conc_22,excepted_endpoints,0
ring_conc_22,exceptions,3
ring_conc_22,hold_slack_ns,0.090061
ring_conc_22,period_ns,7.5
ring_conc_22,power_mw,15.3109
ring_conc_22,setup_slack_ns,0.245488
ring_conc_22,synth_cells,19600
ring_conc_22,timed_endpoints,44091
ring_conc_22,wire_length_um,1.34486e+06
ring_conc_23,bench_interp_cycles,275
ring_conc_23,bench_missed_results,0
ring_conc_23,bench_slot_latency_ring_cycles,4
ring_conc_23,cell_area_um2,514841
ring_conc_23,core_area_um2,1.1448e+06
ring_conc_23,die_area_um2,1.18718e+06
ring_conc_23,eco_cells_added,953
ring_conc_23,eco_cells_moved,0
ring_conc_23,eco_cells_removed,741
ring_conc_23,eco_cells_resized,0
ring_conc_23,eco_nets_rerouted,3331
ring_conc_23,excepted_endpoints,0
ring_conc_23,exceptions,3
ring_conc_23,hold_slack_ns,0.09006
ring_conc_23,period_ns,7.5
ring_conc_23,power_mw,15.336
ring_conc_23,setup_slack_ns,0.242623
ring_conc_23,synth_cells,19681
ring_conc_23,timed_endpoints,44091
ring_conc_23,wire_length_um,1.43477e+06
ring_conc_eco,bench_interp_cycles,275
ring_conc_eco,bench_missed_results,0
ring_conc_eco,bench_slot_latency_ring_cycles,4
ring_conc_eco,cell_area_um2,501516
ring_conc_eco,core_area_um2,1.16167e+06
ring_conc_eco,die_area_um2,1.20436e+06
ring_conc_eco,eco_cells_added,322
ring_conc_eco,eco_cells_moved,0
ring_conc_eco,eco_cells_removed,196
ring_conc_eco,eco_cells_resized,0
ring_conc_eco,eco_nets_rerouted,740
ring_conc_eco,excepted_endpoints,0
ring_conc_eco,exceptions,3
ring_conc_eco,hold_slack_ns,0.088764
ring_conc_eco,period_ns,8.333
ring_conc_eco,power_mw,21.3775
ring_conc_eco,setup_slack_ns,0.262692
ring_conc_eco,synth_cells,21798
ring_conc_eco,timed_endpoints,42486
ring_conc_eco,wire_length_um,1.43573e+06
ring_conc_r2,bench_interp_cycles,275
ring_conc_r2,bench_missed_results,0
ring_conc_r2,bench_slot_latency_ring_cycles,4
ring_conc_r2,cell_area_um2,501048
ring_conc_r2,clock_and_register_power_mw,12.5629
ring_conc_r2,core_area_um2,1.14287e+06
ring_conc_r2,die_area_um2,1.1852e+06
ring_conc_r2,excepted_endpoints,0
ring_conc_r2,exceptions,3
ring_conc_r2,hold_slack_ns,0.099734
ring_conc_r2,period_ns,8.333
ring_conc_r2,power_mw,13.4918
ring_conc_r2,setup_slack_ns,0.095346
ring_conc_r2,synth_cells,19479
ring_conc_r2,timed_endpoints,44091
ring_conc_r2,wire_length_um,1.33778e+06
vbc_hub,bench_interp_cycles,275
vbc_hub,bench_slot_latency_ring_cycles,4
vbc_hub,cell_area_um2,482828
vbc_hub,core_area_um2,6.42987e+06
vbc_hub,die_area_um2,6.53029e+06
vbc_hub,excepted_endpoints,17582
vbc_hub,exceptions,12
vbc_hub,hold_slack_ns,0.039919
vbc_hub,max_delays_ns,48.333
vbc_hub,period_ns,8.333
vbc_hub,power_mw,114.326
vbc_hub,setup_slack_ns,0.462778
vbc_hub,synth_cells,21857
vbc_hub,timed_endpoints,42901
vbc_hub,wire_length_um,1.7258e+06
vbc_hub_133,bench_interp_cycles,275
vbc_hub_133,bench_missed_results,0
vbc_hub_133,bench_slot_latency_ring_cycles,4
vbc_hub_133,cell_area_um2,474571
vbc_hub_133,core_area_um2,6.31017e+06
vbc_hub_133,die_area_um2,6.40958e+06
vbc_hub_133,excepted_endpoints,17750
vbc_hub_133,exceptions,12
vbc_hub_133,hold_slack_ns,0.066072
vbc_hub_133,max_delays_ns,47.5
vbc_hub_133,period_ns,7.5
vbc_hub_133,power_mw,76.0919
vbc_hub_133,setup_slack_ns,0.323874
vbc_hub_133,synth_cells,17156
vbc_hub_133,timed_endpoints,45400
vbc_hub_133,wire_length_um,2.00148e+06
vbc_hub_22,bench_interp_cycles,275
vbc_hub_22,bench_missed_results,0
vbc_hub_22,bench_slot_latency_ring_cycles,4
vbc_hub_22,cell_area_um2,495954
vbc_hub_22,core_area_um2,6.31017e+06
vbc_hub_22,die_area_um2,6.40958e+06
vbc_hub_22,excepted_endpoints,17750
vbc_hub_22,exceptions,12
vbc_hub_22,hold_slack_ns,0.062592
vbc_hub_22,max_delays_ns,47.5
vbc_hub_22,period_ns,7.5
vbc_hub_22,power_mw,76.2858
vbc_hub_22,setup_slack_ns,0.497478
vbc_hub_22,synth_cells,17156
vbc_hub_22,timed_endpoints,45400
vbc_hub_22,wire_length_um,2.00224e+06
vbc_hub_23,bench_interp_cycles,275
vbc_hub_23,bench_missed_results,0
vbc_hub_23,bench_slot_latency_ring_cycles,4
vbc_hub_23,cell_area_um2,508593
vbc_hub_23,core_area_um2,6.328e+06
vbc_hub_23,die_area_um2,6.42759e+06
vbc_hub_23,excepted_endpoints,17958
vbc_hub_23,exceptions,12
vbc_hub_23,hold_slack_ns,0.080351
vbc_hub_23,max_delays_ns,47.5
vbc_hub_23,period_ns,7.5
vbc_hub_23,power_mw,77.2362
vbc_hub_23,setup_slack_ns,0.547902
vbc_hub_23,synth_cells,17689
vbc_hub_23,timed_endpoints,45850
vbc_hub_23,wire_length_um,1.99492e+06
vbc_hub_eco,bench_interp_cycles,275
vbc_hub_eco,bench_missed_results,0
vbc_hub_eco,bench_slot_latency_ring_cycles,4
vbc_hub_eco,cell_area_um2,482828
vbc_hub_eco,core_area_um2,6.42987e+06
vbc_hub_eco,die_area_um2,6.53029e+06
vbc_hub_eco,eco_cells_added,0
vbc_hub_eco,eco_cells_removed,0
vbc_hub_eco,eco_cells_resized,0
vbc_hub_eco,excepted_endpoints,17582
vbc_hub_eco,exceptions,12
vbc_hub_eco,hold_slack_ns,0.039919
vbc_hub_eco,max_delays_ns,48.333
vbc_hub_eco,period_ns,8.333
vbc_hub_eco,power_mw,115.274
vbc_hub_eco,setup_slack_ns,0.462778
vbc_hub_eco,synth_cells,21857
vbc_hub_eco,timed_endpoints,42901
vbc_hub_eco,wire_length_um,1.7258e+06
vbc_hub_r2,bench_interp_cycles,275
vbc_hub_r2,bench_missed_results,0
vbc_hub_r2,bench_slot_latency_ring_cycles,4
vbc_hub_r2,cell_area_um2,475924
vbc_hub_r2,clock_and_register_power_mw,11.6694
vbc_hub_r2,core_area_um2,6.30283e+06
vbc_hub_r2,die_area_um2,6.40216e+06
vbc_hub_r2,excepted_endpoints,17750
vbc_hub_r2,exceptions,12
vbc_hub_r2,hold_slack_ns,0.05886
vbc_hub_r2,max_delays_ns,48.333
vbc_hub_r2,period_ns,8.333
vbc_hub_r2,power_mw,67.2034
vbc_hub_r2,setup_slack_ns,0.474687
vbc_hub_r2,synth_cells,17149
vbc_hub_r2,timed_endpoints,45400
vbc_hub_r2,wire_length_um,1.93273e+06
