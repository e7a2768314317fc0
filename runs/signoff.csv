name,figure,value
sru,bench_lookup_ids_per_cycle,1.559
sru,bench_lookup_ids_per_cycle_chunk,1.866
sru,bench_virus_bank_busy_share,0.9917
sru,bench_virus_cycles,720
sru,bench_virus_end_ns,2458.5
sru,bench_virus_inserts,640
sru,bench_virus_start_ns,1738.5
sru,cell_area_um2,11409.5
sru,core_area_um2,42449.1
sru,die_area_um2,43648.5
sru,excepted_endpoints,25095
sru,exceptions,11
sru,hold_slack_ns,0.008104
sru,max_delays_ns,1
sru,period_ns,1
sru,power_mw,130.853
sru,setup_slack_ns,0.024398
sru,standard_cell_power_mw,24.2452
sru,synth_cells,49145
sru,timed_endpoints,113722
sru,wire_length_um,690267
