name,figure,value
vpu_lane,bench_bank_stalls,0
vpu_lane,bench_chain_latency,6
vpu_lane,bench_rotate_latency,4
vpu_lane,bench_shifter_bits_per_cycle,38
vpu_lane,bench_shifter_useful_bits_per_cycle,53
vpu_lane,cell_area_um2,3397.85
vpu_lane,core_area_um2,9068.09
vpu_lane,die_area_um2,9161.93
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.008454
vpu_lane,period_ns,0.943
vpu_lane,power_mw,28.6239
vpu_lane,setup_slack_ns,0.044248
vpu_lane,synth_cells,21058
vpu_lane,timed_endpoints,15142
vpu_lane,wire_length_um,171400
vpu_top,bench_bank_stalls,0
vpu_top,bench_chain_latency,6
vpu_top,bench_rotate_latency,4
vpu_top,bench_shifter_bits_per_cycle,38
vpu_top,bench_shifter_useful_bits_per_cycle,53
vpu_top,cell_area_um2,8292.21
vpu_top,core_area_um2,73732.3
vpu_top,die_area_um2,74139.7
vpu_top,excepted_endpoints,0
vpu_top,exceptions,2
vpu_top,hold_slack_ns,0.005705
vpu_top,period_ns,0.943
vpu_top,power_mw,161.507
vpu_top,setup_slack_ns,0.036794
vpu_top,synth_cells,27498
vpu_top,timed_endpoints,37062
vpu_top,wire_length_um,1.04794e+06
