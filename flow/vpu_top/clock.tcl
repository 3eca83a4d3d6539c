source [file dirname [info script]]/setup.tcl

open_stage $build_dir/3_place.odb $func_sdc $macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# PORT BUDGETS AFTER THE TREE
# The constraints count port delays from the mean arrival at the registers,
# which they read only once the tree is built, so they are read again here.
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# STRIP AGAINST THE LANES
# The tree builder balances the strip and the lanes' clk pins at one corner.
# Leaf nets of strip registers that the window finds early at either corner
# get a delay buffer here, before the repairs see the tree. The balance
# stage after the ECO does the same on extracted wires.
set lane_names [lmap inst [find_macros $lane_master] {$inst getName}]
lassign [balance_strip 4_cts $lane_dir/views $lane_names 2 {estimate_parasitics -placement}] strip_buffers strip_lines

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

# CLOCK BUDGET
# The lanes' clk pins against the top's share of the insertion, and the
# top's own registers against the limit less the margin. Whether the strip
# registers meet the lanes' port registers is read by flat timing, since
# the lanes' own trees lie behind their pins. On the 1.0 netlists this
# estimate read the lanes' clk pins 20 to 30 ps later than flat timing on
# the routed top, and the latest register about 10 ps later.
set lane_arrivals [register_arrivals [get_pins [lmap name $lane_names {string cat $name /clk}]] slow]
if {[dict size $lane_arrivals] != [llength $lane_names]} {
  fail "[dict size $lane_arrivals] of [llength $lane_names] lane clk pins have a clock arrival"
}
lassign [latest_arrival $lane_arrivals] lane_latest lane_latest_pin
set own_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [$pin instance]] ni $lane_names} {
    lappend own_pins $pin
  }
}
set own_arrivals [register_arrivals $own_pins slow]
lassign [latest_arrival $own_arrivals] own_latest own_latest_pin
set own_limit [expr {$insertion_limit - $insertion_margin}]
set strip_times {}
foreach pattern $strip_patterns {
  foreach cell [get_cells -quiet $pattern] {
    set time [mid_arrival $own_arrivals [get_full_name $cell]]
    if {$time ne ""} {
      lappend strip_times $time
    }
  }
}
if {[llength $strip_times] == 0} {
  fail "no strip register matches $strip_patterns"
}
set strip_times [lsort -real $strip_times]
set lane_times [lsort -real [lmap arrival [dict values $lane_arrivals] {lindex $arrival 2}]]
report_clock_budget $report_dir/4_cts_budget.rpt [list \
  [format "lane clk pins from %.1f to %.1f ps (%s), top share %.0f ps: %s" [lindex $lane_times 0] $lane_latest $lane_latest_pin \
     $top_insertion_share [budget_word $lane_latest $top_insertion_share]] \
  [format "latest own register %.1f ps at %s, limit less margin %.0f ps: %s" $own_latest $own_latest_pin $own_limit [budget_word $own_latest $own_limit]] \
  [format "%d strip registers from %.1f to %.1f ps (mid arrivals)" [llength $strip_times] [lindex $strip_times 0] [lindex $strip_times end]] \
  [format "%d strip delay buffer(s): %s" [llength $strip_buffers] $strip_buffers] \
  {*}$strip_lines]

# SAVE
report_stage_timing 4_cts
tee -file $report_dir/4_cts_clock.rpt -quiet "report_clock_skew -digits 1"
tee -file $report_dir/4_cts_clock.rpt -append -quiet "report_clock_latency -digits 1"
save_stage 4_cts
