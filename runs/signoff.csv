name,figure,value
sru,bench_lookup_ids_per_cycle,1.908
sru,bench_lookup_ids_per_cycle_last_nodes,1.769
sru,bench_virus_bank_busy_share,0.9917
sru,bench_virus_cycles,720
sru,bench_virus_end_ns,2458.5
sru,bench_virus_inserts,640
sru,bench_virus_start_ns,1738.5
sru,cell_area_um2,11317.9
sru,core_area_um2,42449.1
sru,die_area_um2,43648.5
sru,excepted_endpoints,25077
sru,exceptions,11
sru,hold_slack_ns,0.008767
sru,max_delays_ns,1
sru,period_ns,1
sru,power_mw,130.556
sru,setup_slack_ns,0.036629
sru,standard_cell_power_mw,23.93
sru,synth_cells,49413
sru,timed_endpoints,113707
sru,wire_length_um,677080
