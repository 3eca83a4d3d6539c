name,figure,value
vpu_lane,bench_bank_stalls,0
vpu_lane,bench_chain_latency,6
vpu_lane,bench_rotate_latency,4
vpu_lane,bench_shifter_bits_per_cycle,512
vpu_lane,bench_shifter_useful_bits_per_cycle,512
vpu_lane,bench_workload_bits_per_cycle,208
vpu_lane,cell_area_um2,5205.72
vpu_lane,core_area_um2,12562.8
vpu_lane,die_area_um2,12675.9
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.004488
vpu_lane,period_ns,0.943
vpu_lane,power_mw,23.2188
vpu_lane,setup_slack_ns,0.058751
vpu_lane,synth_cells,27566
vpu_lane,timed_endpoints,31342
vpu_lane,wire_length_um,283159
vpu_top,bench_bank_stalls,0
vpu_top,bench_chain_latency,6
vpu_top,bench_rotate_latency,4
vpu_top,bench_shifter_bits_per_cycle,512
vpu_top,bench_shifter_useful_bits_per_cycle,512
vpu_top,bench_workload_bits_per_cycle,208
vpu_top,cell_area_um2,6522.13
vpu_top,core_area_um2,98848.9
vpu_top,die_area_um2,99320.4
vpu_top,excepted_endpoints,0
vpu_top,exceptions,2
vpu_top,hold_slack_ns,0.011536
vpu_top,period_ns,0.943
vpu_top,power_mw,129.21
vpu_top,setup_slack_ns,0.042872
vpu_top,synth_cells,31192
vpu_top,timed_endpoints,39502
vpu_top,wire_length_um,1.10765e+06
vpu_top_eco,bench_bank_stalls,0
vpu_top_eco,bench_chain_latency,6
vpu_top_eco,bench_rotate_latency,4
vpu_top_eco,bench_shifter_bits_per_cycle,512
vpu_top_eco,bench_shifter_useful_bits_per_cycle,512
vpu_top_eco,bench_workload_bits_per_cycle,206
vpu_top_eco,cell_area_um2,6395.15
vpu_top_eco,core_area_um2,98848.9
vpu_top_eco,die_area_um2,99320.4
vpu_top_eco,excepted_endpoints,0
vpu_top_eco,exceptions,2
vpu_top_eco,hold_slack_ns,0.006059
vpu_top_eco,period_ns,0.943
vpu_top_eco,power_mw,131.902
vpu_top_eco,setup_slack_ns,0.0276
vpu_top_eco,synth_cells,30119
vpu_top_eco,timed_endpoints,38918
vpu_top_eco,wire_length_um,1.0954e+06
