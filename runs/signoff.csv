name,figure,value
mee_partition,bench_cycles_per_line,5.318
mee_partition,bench_decrypt_cycles,24
mee_partition,bench_partitions,8
mee_partition,bench_tag_hit_cycles,8
mee_partition,cell_area_um2,3091.66
mee_partition,core_area_um2,10551.5
mee_partition,die_area_um2,11476
mee_partition,excepted_endpoints,0
mee_partition,exceptions,2
mee_partition,hold_slack_ns,0.006898
mee_partition,period_ns,0.909
mee_partition,power_mw,34.1907
mee_partition,setup_slack_ns,0.018406
mee_partition,synth_cells,18251
mee_partition,timed_endpoints,11204
mee_partition,wire_length_um,145491
mee_partition_a1,bench_cycles_per_line,5.09
mee_partition_a1,bench_decrypt_cycles,24
mee_partition_a1,bench_partitions,8
mee_partition_a1,bench_tag_hit_cycles,8
mee_partition_a1,cell_area_um2,3091.66
mee_partition_a1,core_area_um2,10551.5
mee_partition_a1,die_area_um2,11476
mee_partition_a1,excepted_endpoints,0
mee_partition_a1,exceptions,2
mee_partition_a1,hold_slack_ns,0.006947
mee_partition_a1,period_ns,0.909
mee_partition_a1,power_mw,34.1036
mee_partition_a1,setup_slack_ns,0.01861
mee_partition_a1,synth_cells,18276
mee_partition_a1,timed_endpoints,11206
mee_partition_a1,wire_length_um,145641
nutria_mee,bench_cycles_per_line,5.318
nutria_mee,bench_decrypt_cycles,24
nutria_mee,bench_partitions,8
nutria_mee,bench_tag_hit_cycles,8
nutria_mee,cell_area_um2,9144.4
nutria_mee,core_area_um2,142196
nutria_mee,die_area_um2,145477
nutria_mee,excepted_endpoints,564
nutria_mee,exceptions,18
nutria_mee,hold_slack_ns,-0.004469
nutria_mee,line_cycles_at_eight_partitions,5.318
nutria_mee,max_delays_ns,15.909
nutria_mee,period_ns,0.909
nutria_mee,power_mw,293.067
nutria_mee,setup_slack_ns,-0.046923
nutria_mee,synth_cells,36393
nutria_mee,timed_endpoints,51846
nutria_mee,wire_length_um,1.2186e+06
