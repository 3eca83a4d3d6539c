name,figure,value
vpu_lane,bench_bank_stalls,0
vpu_lane,bench_chain_latency,6
vpu_lane,bench_rotate_latency,4
vpu_lane,bench_shifter_bits_per_cycle,512
vpu_lane,bench_shifter_useful_bits_per_cycle,54
vpu_lane,cell_area_um2,3339.65
vpu_lane,core_area_um2,8944.13
vpu_lane,die_area_um2,9037.21
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.008309
vpu_lane,period_ns,0.943
vpu_lane,power_mw,28.4843
vpu_lane,setup_slack_ns,0.028503
vpu_lane,synth_cells,20496
vpu_lane,timed_endpoints,14710
vpu_lane,wire_length_um,167963
