name,figure,value
vpu_lane,bench_bank_stalls,0
vpu_lane,bench_chain_latency,6
vpu_lane,bench_rotate_latency,4
vpu_lane,bench_shifter_bits_per_cycle,512
vpu_lane,bench_shifter_useful_bits_per_cycle,512
vpu_lane,bench_workload_bits_per_cycle,206
vpu_lane,cell_area_um2,5436.26
vpu_lane,core_area_um2,12562.8
vpu_lane,die_area_um2,12675.9
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.007699
vpu_lane,period_ns,0.943
vpu_lane,power_mw,32.3281
vpu_lane,setup_slack_ns,0.072566
vpu_lane,synth_cells,27583
vpu_lane,timed_endpoints,31356
vpu_lane,wire_length_um,288396
vpu_top,bench_bank_stalls,0
vpu_top,bench_chain_latency,6
vpu_top,bench_rotate_latency,4
vpu_top,bench_shifter_bits_per_cycle,512
vpu_top,bench_shifter_useful_bits_per_cycle,512
vpu_top,bench_workload_bits_per_cycle,206
vpu_top,cell_area_um2,8624.48
vpu_top,core_area_um2,98848.9
vpu_top,die_area_um2,99320.4
vpu_top,excepted_endpoints,0
vpu_top,exceptions,2
vpu_top,hold_slack_ns,0.005866
vpu_top,period_ns,0.943
vpu_top,power_mw,177.174
vpu_top,setup_slack_ns,0.008729
vpu_top,synth_cells,29736
vpu_top,timed_endpoints,38638
vpu_top,wire_length_um,1.11763e+06
