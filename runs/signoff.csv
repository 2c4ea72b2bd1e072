name,figure,value
galena_rmp,bench_hazard_entries,48
galena_rmp,bench_read_cycles_per_100_lines,598.5
galena_rmp,bench_round_trip_cycles,142.6
galena_rmp,bench_write_cycles_per_100_lines,597.8
galena_rmp,cell_area_um2,7776.2
galena_rmp,core_area_um2,18580.8
galena_rmp,die_area_um2,19530.8
galena_rmp,die_aspect_ratio,2
galena_rmp,excepted_endpoints,1442
galena_rmp,exceptions,36
galena_rmp,hold_slack_ns,0.004339
galena_rmp,max_delays_ns,1
galena_rmp,multicycles,-1
galena_rmp,period_ns,1.176
galena_rmp,power_mw,156.367
galena_rmp,round_trip_margin_cycles,-1.4
galena_rmp,setup_slack_ns,0.002123
galena_rmp,synth_cells,43260
galena_rmp,timed_endpoints,42221
galena_rmp,wire_length_um,546392
