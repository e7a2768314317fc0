name,figure,value
sru,bench_lookup_ids_per_cycle,1.908
sru,bench_lookup_ids_per_cycle_last_nodes,1.769
sru,bench_virus_bank_busy_share,0.9917
sru,bench_virus_cycles,720
sru,bench_virus_end_ns,2458.5
sru,bench_virus_inserts,640
sru,bench_virus_start_ns,1738.5
sru,cell_area_um2,11309.7
sru,core_area_um2,42449.1
sru,die_area_um2,43648.5
sru,excepted_endpoints,25011
sru,exceptions,11
sru,hold_slack_ns,0.008781
sru,max_delays_ns,1
sru,period_ns,1
sru,power_mw,130.548
sru,setup_slack_ns,0.036699
sru,standard_cell_power_mw,23.9223
sru,synth_cells,49335
sru,timed_endpoints,113647
sru,wire_length_um,675059
