source [file dirname [info script]]/setup.tcl

open_stage $build_dir/2_floorplan.odb $func_sdc $macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers
check_supplies

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chain c runs from scan_in[c] into two chains of lane c/2, 2(c%2) and the
# next, as the RTL wires them, and then through a band of the top's own
# flops to scan_out[c]. The bands, west to east, are sized so that the eight
# chains come out within one flop of each other.
set lane_lengths [read_chain_lengths $lane_chain_file]
if {[dict size $lane_lengths] != 4} {
  fail "$lane_chain_file holds [dict size $lane_lengths] chains, not 4"
}
set flops [scan_flops]
set total [llength $flops]
dict for {index length} $lane_lengths {
  incr total [expr {4 * $length}]
}
set segments {}
set band_sizes {}
set targets [equal_sizes $total $scan_chain_count]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set pair [list [expr {2 * ($chain % 2)}] [expr {2 * ($chain % 2) + 1}]]
  set lane_part [expr {[dict get $lane_lengths [lindex $pair 0]] + [dict get $lane_lengths [lindex $pair 1]]}]
  lappend segments $pair
  lappend band_sizes [expr {max(0, [lindex $targets $chain] - $lane_part)}]
}
set spare [expr {[llength $flops] - [tcl::mathop::+ {*}$band_sizes]}]
lset band_sizes end [expr {[lindex $band_sizes end] + $spare}]
set bands [scan_bands_by_location $flops $band_sizes]

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain INDEX IN OUT length FLOPS tail CELL, then one line an element:"
puts $chain_file "# position name inverted length (inverted: the element holds the scan value inverted)"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set lane [[ord::get_db_block] findInst u_lane[expr {$chain / 2}]]
  set links {}
  foreach segment [lindex $segments $chain] {
    lappend links [segment_link $lane "scan_in\[$segment\]" "scan_out\[$segment\]" [dict get $lane_lengths $segment]]
  }
  foreach inst [lindex $bands $chain] {
    lappend links [flop_link $inst]
  }
  scan_connect_chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $links $chain_file
}
close $chain_file
check_constraints 3_place
global_placement -incremental -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# PORT BUFFERS
# Buffered after the first repair, which has buffered most port nets
# already: a buffer on every port before repair cost 82 ps of setup after
# routing. Then a second repair for the paths through the new buffers.
source [file dirname [info script]]/ports.tcl
buffer_bare_ports $port_buffer {clk}
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect
check_supplies

# SAVE
report_stage_timing 3_place
report_cell_usage -file $report_dir/3_place_cells.json
save_stage 3_place
draw_picture $build_dir/3_place.def 3_place [concat $tech_lef $cell_lefs $macro_lefs]

# CONGESTION
tee -file $report_dir/3_place_congestion.rpt "global_route -congestion_report_file $report_dir/3_place_congestion_map.rpt -allow_congestion -verbose"
