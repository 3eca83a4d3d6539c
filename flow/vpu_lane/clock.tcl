source [file dirname [info script]]/setup.tcl

open_stage $build_dir/3_place.odb $func_sdc $macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# TREE
# The collector entries and the merge and write gates each clock over a
# hundred registers spread across the whole lane, and a single gate needs two
# buffer levels behind it that the ungated registers are then balanced to.
# Copies of each gate at its register clusters take those levels out. Every
# copy shares its original's enable and test enable nets.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options

# PORT BUDGETS AFTER THE TREE
# The constraints count port delays from the mean arrival at the registers,
# which they read only once the tree is built, so they are read again here.
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

# CLOCK BUDGET
# The latest register against the lane's share of the insertion, and the
# port registers, whose mean the top's strip registers are balanced to.
set register_pins [all_registers -edge_triggered -clock_pins]
set arrivals [register_arrivals $register_pins slow]
lassign [latest_arrival $arrivals] latest latest_pin
set register_set {}
foreach cell [cells_of $register_pins] {
  dict set register_set $cell 1
}
set port_cells [port_registers [get_ports $lane_input_ports] [get_ports $lane_output_ports] $register_set]
set times [lsort -real [lmap cell $port_cells {mid_arrival $arrivals $cell}]]
if {[llength $times] == 0} {
  fail "no port register has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
report_clock_budget $report_dir/4_cts_budget.rpt [list \
  [format "latest register %.1f ps at %s, lane share %.0f ps: %s" $latest $latest_pin $lane_insertion_share [budget_word $latest $lane_insertion_share]] \
  [format "%d port registers from %.1f to %.1f ps, mean %.1f ps (mid arrivals)" [llength $times] [lindex $times 0] [lindex $times end] $mean]]

# SAVE
report_stage_timing 4_cts
tee -file $report_dir/4_cts_clock.rpt -quiet "report_clock_skew -digits 1"
tee -file $report_dir/4_cts_clock.rpt -append -quiet "report_clock_latency -digits 1"
save_stage 4_cts
