name,figure,value
pinyon_sched,bench_bytes_per_cycle,64
pinyon_sched,bench_cycles,1462
pinyon_sched,bench_mixed_bytes_per_cycle,18.72
pinyon_sched,bench_row_hit_cycles,5
pinyon_sched,bench_stream_end_ns,876.8
pinyon_sched,bench_stream_start_ns,390.4
pinyon_sched,cell_area_um2,9976.16
pinyon_sched,core_area_um2,21792
pinyon_sched,die_area_um2,23104.9
pinyon_sched,excepted_endpoints,976
pinyon_sched,exceptions,54
pinyon_sched,hold_slack_ns,0.003001
pinyon_sched,max_delays_ns,5.7
pinyon_sched,period_ns,1.06667
pinyon_sched,power_mw,99.3198
pinyon_sched,setup_slack_ns,0.026855
pinyon_sched,synth_cells,59666
pinyon_sched,timed_endpoints,68669
pinyon_sched,wire_length_um,661111
