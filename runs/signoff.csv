name,figure,value
griffon_csd,bench_cycles,193939
griffon_csd,bench_subframe_cycles,130297
griffon_csd,cell_area_um2,20742.5
griffon_csd,core_area_um2,129010
griffon_csd,die_area_um2,130580
griffon_csd,excepted_endpoints,360
griffon_csd,exceptions,10
griffon_csd,hold_slack_ns,0.00949
griffon_csd,max_delays_ns,0.7407
griffon_csd,period_ns,0.7407
griffon_csd,power_mw,130.084
griffon_csd,setup_slack_ns,0.018198
griffon_csd,synth_cells,79856
griffon_csd,timed_endpoints,117808
griffon_csd,wire_length_um,910713
