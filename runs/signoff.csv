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
vlsu_1067,bench_bubble_elements_per_cycle,3.2
vlsu_1067,bench_cycles,5000
vlsu_1067,bench_elements_per_cycle,4
vlsu_1067,bench_load_latency_cycles,7
vlsu_1067,bench_mbist_cycles,2556
vlsu_1067,bench_power_from_ns,1675.3
vlsu_1067,bench_power_to_ns,3082.3
vlsu_1067,bench_serialize_load_ready_low_cycles,10
vlsu_1067,bench_serialize_store_ready_low_cycles,8
vlsu_1067,bench_short_elements_per_cycle,4
vlsu_1067,bench_store8_elements_per_cycle,4
vlsu_1067,bench_store_byte_elements_per_cycle,4
vlsu_1067,cell_area_um2,7921.59
vlsu_1067,core_area_um2,26325.6
vlsu_1067,die_area_um2,27776.6
vlsu_1067,excepted_endpoints,438
vlsu_1067,exceptions,26
vlsu_1067,hold_slack_ns,0.012769
vlsu_1067,max_delays_ns,50.9375
vlsu_1067,period_ns,0.9375
vlsu_1067,power_mw,50.973
vlsu_1067,setup_slack_ns,0
vlsu_1067,synth_cells,38849
vlsu_1067,timed_endpoints,118497
vlsu_1067,wire_length_um,495605
vlsu_1067_eco2,bench_bubble_elements_per_cycle,3.2
vlsu_1067_eco2,bench_cycles,5000
vlsu_1067_eco2,bench_elements_per_cycle,4
vlsu_1067_eco2,bench_load_latency_cycles,7
vlsu_1067_eco2,bench_mbist_cycles,2556
vlsu_1067_eco2,bench_power_from_ns,1675.3
vlsu_1067_eco2,bench_power_to_ns,3082.3
vlsu_1067_eco2,bench_serialize_load_ready_low_cycles,10
vlsu_1067_eco2,bench_serialize_store_ready_low_cycles,8
vlsu_1067_eco2,bench_short_elements_per_cycle,4
vlsu_1067_eco2,bench_store8_elements_per_cycle,4
vlsu_1067_eco2,bench_store_byte_elements_per_cycle,4
vlsu_1067_eco2,cell_area_um2,7921.59
vlsu_1067_eco2,core_area_um2,26325.6
vlsu_1067_eco2,die_area_um2,27776.6
vlsu_1067_eco2,excepted_endpoints,438
vlsu_1067_eco2,exceptions,26
vlsu_1067_eco2,hold_slack_ns,0.012807
vlsu_1067_eco2,max_delays_ns,50.9375
vlsu_1067_eco2,period_ns,0.9375
vlsu_1067_eco2,power_mw,50.973
vlsu_1067_eco2,setup_slack_ns,0
vlsu_1067_eco2,synth_cells,38980
vlsu_1067_eco2,timed_endpoints,118497
vlsu_1067_eco2,wire_length_um,495914
vlsu_eco1,bench_bubble_elements_per_cycle,3.2
vlsu_eco1,bench_cycles,4964
vlsu_eco1,bench_elements_per_cycle,4
vlsu_eco1,bench_load_latency_cycles,7
vlsu_eco1,bench_mbist_cycles,2558
vlsu_eco1,bench_power_from_ns,1865.5
vlsu_eco1,bench_power_to_ns,3464.5
vlsu_eco1,bench_serialize_load_ready_low_cycles,10
vlsu_eco1,bench_serialize_store_ready_low_cycles,8
vlsu_eco1,bench_short_elements_per_cycle,4
vlsu_eco1,bench_store8_elements_per_cycle,4
vlsu_eco1,bench_store_byte_elements_per_cycle,4
vlsu_eco1,cell_area_um2,7925.69
vlsu_eco1,core_area_um2,26325.6
vlsu_eco1,die_area_um2,27776.6
vlsu_eco1,excepted_endpoints,450
vlsu_eco1,exceptions,26
vlsu_eco1,hold_slack_ns,0.010602
vlsu_eco1,max_delays_ns,51.0667
vlsu_eco1,period_ns,1.0667
vlsu_eco1,power_mw,44.9778
vlsu_eco1,setup_slack_ns,0
vlsu_eco1,synth_cells,38849
vlsu_eco1,timed_endpoints,118527
vlsu_eco1,wire_length_um,480953
vlsu_eco2,bench_bubble_elements_per_cycle,3.2
vlsu_eco2,bench_cycles,4964
vlsu_eco2,bench_elements_per_cycle,4
vlsu_eco2,bench_load_latency_cycles,7
vlsu_eco2,bench_mbist_cycles,2558
vlsu_eco2,bench_power_from_ns,1865.5
vlsu_eco2,bench_power_to_ns,3464.5
vlsu_eco2,bench_serialize_load_ready_low_cycles,10
vlsu_eco2,bench_serialize_store_ready_low_cycles,8
vlsu_eco2,bench_short_elements_per_cycle,4
vlsu_eco2,bench_store8_elements_per_cycle,4
vlsu_eco2,bench_store_byte_elements_per_cycle,4
vlsu_eco2,cell_area_um2,7925.69
vlsu_eco2,core_area_um2,26325.6
vlsu_eco2,die_area_um2,27776.6
vlsu_eco2,excepted_endpoints,450
vlsu_eco2,exceptions,26
vlsu_eco2,hold_slack_ns,0.010012
vlsu_eco2,max_delays_ns,51.0667
vlsu_eco2,period_ns,1.0667
vlsu_eco2,power_mw,44.9779
vlsu_eco2,setup_slack_ns,0
vlsu_eco2,synth_cells,38980
vlsu_eco2,timed_endpoints,118527
vlsu_eco2,wire_length_um,481195
vlsu_narrow,bench_bubble_elements_per_cycle,3.2
vlsu_narrow,bench_cycles,4964
vlsu_narrow,bench_elements_per_cycle,4
vlsu_narrow,bench_load_latency_cycles,7
vlsu_narrow,bench_mbist_cycles,2558
vlsu_narrow,bench_power_from_ns,1865.5
vlsu_narrow,bench_power_to_ns,3464.5
vlsu_narrow,bench_serialize_load_ready_low_cycles,10
vlsu_narrow,bench_serialize_store_ready_low_cycles,8
vlsu_narrow,bench_short_elements_per_cycle,4
vlsu_narrow,bench_store8_elements_per_cycle,4
vlsu_narrow,bench_store_byte_elements_per_cycle,4
vlsu_narrow,cell_area_um2,7937.63
vlsu_narrow,core_area_um2,26332.8
vlsu_narrow,die_area_um2,27843.3
vlsu_narrow,excepted_endpoints,438
vlsu_narrow,exceptions,26
vlsu_narrow,hold_slack_ns,0.010987
vlsu_narrow,max_delays_ns,51.0667
vlsu_narrow,period_ns,1.0667
vlsu_narrow,power_mw,45.3403
vlsu_narrow,setup_slack_ns,0
vlsu_narrow,synth_cells,38849
vlsu_narrow,timed_endpoints,118497
vlsu_narrow,wire_length_um,519631
vlsu_narrow_eco2,bench_bubble_elements_per_cycle,3.2
vlsu_narrow_eco2,bench_cycles,4964
vlsu_narrow_eco2,bench_elements_per_cycle,4
vlsu_narrow_eco2,bench_load_latency_cycles,7
vlsu_narrow_eco2,bench_mbist_cycles,2558
vlsu_narrow_eco2,bench_power_from_ns,1865.5
vlsu_narrow_eco2,bench_power_to_ns,3464.5
vlsu_narrow_eco2,bench_serialize_load_ready_low_cycles,10
vlsu_narrow_eco2,bench_serialize_store_ready_low_cycles,8
vlsu_narrow_eco2,bench_short_elements_per_cycle,4
vlsu_narrow_eco2,bench_store8_elements_per_cycle,4
vlsu_narrow_eco2,bench_store_byte_elements_per_cycle,4
vlsu_narrow_eco2,cell_area_um2,7937.63
vlsu_narrow_eco2,core_area_um2,26332.8
vlsu_narrow_eco2,die_area_um2,27843.3
vlsu_narrow_eco2,excepted_endpoints,438
vlsu_narrow_eco2,exceptions,26
vlsu_narrow_eco2,hold_slack_ns,0.010665
vlsu_narrow_eco2,max_delays_ns,51.0667
vlsu_narrow_eco2,period_ns,1.0667
vlsu_narrow_eco2,power_mw,45.3406
vlsu_narrow_eco2,setup_slack_ns,0
vlsu_narrow_eco2,synth_cells,38980
vlsu_narrow_eco2,timed_endpoints,118497
vlsu_narrow_eco2,wire_length_um,519921
vlsu_power,bench_bubble_elements_per_cycle,3.2
vlsu_power,bench_cycles,4964
vlsu_power,bench_elements_per_cycle,4
vlsu_power,bench_load_latency_cycles,7
vlsu_power,bench_mbist_cycles,2558
vlsu_power,bench_power_from_ns,1865.5
vlsu_power,bench_power_to_ns,3464.5
vlsu_power,bench_serialize_load_ready_low_cycles,10
vlsu_power,bench_serialize_store_ready_low_cycles,8
vlsu_power,bench_short_elements_per_cycle,4
vlsu_power,bench_store8_elements_per_cycle,4
vlsu_power,bench_store_byte_elements_per_cycle,4
vlsu_power,cell_area_um2,7627.48
vlsu_power,core_area_um2,26325.6
vlsu_power,die_area_um2,27776.6
vlsu_power,excepted_endpoints,438
vlsu_power,exceptions,26
vlsu_power,hold_slack_ns,0.014713
vlsu_power,max_delays_ns,51.0667
vlsu_power,period_ns,1.0667
vlsu_power,power_mw,39.4786
vlsu_power,setup_slack_ns,0
vlsu_power,synth_cells,36767
vlsu_power,timed_endpoints,120817
vlsu_power,wire_length_um,478299
