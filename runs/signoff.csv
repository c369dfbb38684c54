name,figure,value
vlsu,bench_bubble_elements_per_cycle,3.2
vlsu,bench_cycles,4964
vlsu,bench_elements_per_cycle,4
vlsu,bench_load_latency_cycles,7
vlsu,bench_mbist_cycles,2558
vlsu,bench_power_from_ns,1865.5
vlsu,bench_power_to_ns,3464.5
vlsu,bench_short_elements_per_cycle,4
vlsu,bench_store8_elements_per_cycle,4
vlsu,bench_store_byte_elements_per_cycle,4
vlsu,cell_area_um2,7925.69
vlsu,core_area_um2,26325.6
vlsu,die_area_um2,27776.6
vlsu,excepted_endpoints,450
vlsu,exceptions,26
vlsu,hold_slack_ns,0.010663
vlsu,max_delays_ns,51.0667
vlsu,period_ns,1.0667
vlsu,power_mw,44.9757
vlsu,setup_slack_ns,0
vlsu,synth_cells,39476
vlsu,timed_endpoints,118522
vlsu,wire_length_um,480674
