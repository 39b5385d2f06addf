name,figure,value
durian_ssc,bench_cycles,54800
durian_ssc,bench_samples_per_kcycle,500
durian_ssc,cell_area_um2,563647
durian_ssc,core_area_um2,4.51039e+06
durian_ssc,die_area_um2,4.60257e+06
durian_ssc,excepted_endpoints,11708
durian_ssc,exceptions,12
durian_ssc,hold_slack_ns,0.094267
durian_ssc,max_delays_ns,12.5
durian_ssc,period_ns,12.5
durian_ssc,power_mw,93.8486
durian_ssc,setup_slack_ns,0.464984
durian_ssc,synth_cells,46424
durian_ssc,timed_endpoints,45572
durian_ssc,wire_length_um,2.59359e+06
durian_ssc_eco1,bench_cycles,54800
durian_ssc_eco1,bench_samples_per_kcycle,500
durian_ssc_eco1,cell_area_um2,569088
durian_ssc_eco1,core_area_um2,4.51039e+06
durian_ssc_eco1,die_area_um2,4.60257e+06
durian_ssc_eco1,excepted_endpoints,11708
durian_ssc_eco1,exceptions,12
durian_ssc_eco1,hold_slack_ns,0.09427
durian_ssc_eco1,max_delays_ns,12.5
durian_ssc_eco1,period_ns,12.5
durian_ssc_eco1,power_mw,93.8633
durian_ssc_eco1,setup_slack_ns,0.461924
durian_ssc_eco1,synth_cells,46587
durian_ssc_eco1,timed_endpoints,45572
durian_ssc_eco1,wire_length_um,2.60298e+06
durian_ssc_eco2,bench_cycles,54800
durian_ssc_eco2,bench_samples_per_kcycle,500
durian_ssc_eco2,cell_area_um2,569088
durian_ssc_eco2,core_area_um2,4.51039e+06
durian_ssc_eco2,die_area_um2,4.60257e+06
durian_ssc_eco2,excepted_endpoints,11708
durian_ssc_eco2,exceptions,12
durian_ssc_eco2,hold_slack_ns,0.09427
durian_ssc_eco2,max_delays_ns,12.5
durian_ssc_eco2,period_ns,12.5
durian_ssc_eco2,power_mw,93.8633
durian_ssc_eco2,setup_slack_ns,0.461924
durian_ssc_eco2,synth_cells,46705
durian_ssc_eco2,timed_endpoints,45572
durian_ssc_eco2,wire_length_um,2.60298e+06
durian_ssc_eco3,bench_cycles,54998
durian_ssc_eco3,bench_samples_per_kcycle,500
durian_ssc_eco3,cell_area_um2,573316
durian_ssc_eco3,core_area_um2,4.51039e+06
durian_ssc_eco3,die_area_um2,4.60257e+06
durian_ssc_eco3,excepted_endpoints,11534
durian_ssc_eco3,exceptions,12
durian_ssc_eco3,hold_slack_ns,0.093853
durian_ssc_eco3,max_delays_ns,12.5
durian_ssc_eco3,period_ns,12.5
durian_ssc_eco3,power_mw,92.879
durian_ssc_eco3,setup_slack_ns,0.875146
durian_ssc_eco3,synth_cells,46655
durian_ssc_eco3,timed_endpoints,45530
durian_ssc_eco3,wire_length_um,2.61482e+06
durian_ssc_eco4,bench_cycles,54998
durian_ssc_eco4,bench_samples_per_kcycle,500
durian_ssc_eco4,cell_area_um2,576064
durian_ssc_eco4,core_area_um2,4.51039e+06
durian_ssc_eco4,die_area_um2,4.60257e+06
durian_ssc_eco4,excepted_endpoints,11542
durian_ssc_eco4,exceptions,12
durian_ssc_eco4,hold_slack_ns,0.085458
durian_ssc_eco4,max_delays_ns,12.5
durian_ssc_eco4,period_ns,12.5
durian_ssc_eco4,power_mw,94.6343
durian_ssc_eco4,setup_slack_ns,0.572278
durian_ssc_eco4,synth_cells,47397
durian_ssc_eco4,timed_endpoints,45634
durian_ssc_eco4,wire_length_um,2.58949e+06
durian_ssc_eco5,bench_cycles,54998
durian_ssc_eco5,bench_samples_per_kcycle,500
durian_ssc_eco5,cell_area_um2,579309
durian_ssc_eco5,core_area_um2,4.51039e+06
durian_ssc_eco5,die_area_um2,4.60257e+06
durian_ssc_eco5,excepted_endpoints,11572
durian_ssc_eco5,exceptions,12
durian_ssc_eco5,hold_slack_ns,0.079031
durian_ssc_eco5,max_delays_ns,12.5
durian_ssc_eco5,period_ns,12.5
durian_ssc_eco5,power_mw,93.8139
durian_ssc_eco5,setup_slack_ns,0.638853
durian_ssc_eco5,synth_cells,47355
durian_ssc_eco5,timed_endpoints,45752
durian_ssc_eco5,wire_length_um,2.64512e+06
durian_ssc_eco6,bench_cycles,54998
durian_ssc_eco6,bench_samples_per_kcycle,500
durian_ssc_eco6,cell_area_um2,590580
durian_ssc_eco6,core_area_um2,4.51039e+06
durian_ssc_eco6,die_area_um2,4.60257e+06
durian_ssc_eco6,excepted_endpoints,11952
durian_ssc_eco6,exceptions,12
durian_ssc_eco6,hold_slack_ns,0.098824
durian_ssc_eco6,max_delays_ns,12.5
durian_ssc_eco6,period_ns,12.5
durian_ssc_eco6,power_mw,94.0058
durian_ssc_eco6,setup_slack_ns,0.500129
durian_ssc_eco6,synth_cells,48820
durian_ssc_eco6,timed_endpoints,46928
durian_ssc_eco6,wire_length_um,2.68375e+06
