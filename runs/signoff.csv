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
vpu_lane,power_mw,28.4849
vpu_lane,setup_slack_ns,0.028503
vpu_lane,synth_cells,20496
vpu_lane,timed_endpoints,14710
vpu_lane,wire_length_um,167963
vpu_top,bench_bank_stalls,0
vpu_top,bench_chain_latency,6
vpu_top,bench_rotate_latency,4
vpu_top,bench_shifter_bits_per_cycle,512
vpu_top,bench_shifter_useful_bits_per_cycle,54
vpu_top,cell_area_um2,6216.24
vpu_top,core_area_um2,73732.3
vpu_top,die_area_um2,74139.7
vpu_top,excepted_endpoints,0
vpu_top,exceptions,2
vpu_top,hold_slack_ns,0.008553
vpu_top,period_ns,0.943
vpu_top,power_mw,158.841
vpu_top,setup_slack_ns,0.053692
vpu_top,synth_cells,21013
vpu_top,timed_endpoints,28418
vpu_top,wire_length_um,843611
