name,figure,value
griffon_csd,bench_cycles,193939
griffon_csd,bench_subframe_cycles,130297
griffon_csd,cell_area_um2,20742.6
griffon_csd,core_area_um2,129010
griffon_csd,die_area_um2,130580
griffon_csd,excepted_endpoints,360
griffon_csd,exceptions,10
griffon_csd,hold_slack_ns,0.00949
griffon_csd,max_delays_ns,0.7407
griffon_csd,period_ns,0.7407
griffon_csd,power_mw,125.236
griffon_csd,setup_slack_ns,0.018019
griffon_csd,synth_cells,79856
griffon_csd,timed_endpoints,117808
griffon_csd,wire_length_um,910714
griffon_csd_eco,bench_cycles,193939
griffon_csd_eco,bench_subframe_cycles,130297
griffon_csd_eco,cell_area_um2,20742.6
griffon_csd_eco,core_area_um2,129010
griffon_csd_eco,die_area_um2,130580
griffon_csd_eco,excepted_endpoints,360
griffon_csd_eco,exceptions,10
griffon_csd_eco,hold_slack_ns,0.00949
griffon_csd_eco,max_delays_ns,0.7407
griffon_csd_eco,period_ns,0.7407
griffon_csd_eco,power_mw,125.236
griffon_csd_eco,setup_slack_ns,0.020703
griffon_csd_eco,synth_cells,79823
griffon_csd_eco,timed_endpoints,117808
griffon_csd_eco,wire_length_um,910960
