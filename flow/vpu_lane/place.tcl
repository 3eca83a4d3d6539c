source [file dirname [info script]]/setup.tcl

open_stage $build_dir/2_floorplan.odb $func_sdc $macro_libs
set_routing_layers -signal $signal_layers -clock $clock_layers
check_supplies

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
set flops [scan_flops]
set bands [scan_bands_by_location $flops [equal_sizes [llength $flops] $scan_chain_count]]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain INDEX IN OUT length FLOPS tail CELL, then one line an element:"
puts $chain_file "# position name inverted length (inverted: the element holds the scan value inverted)"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set links [lmap inst [lindex $bands $chain] {flop_link $inst}]
  scan_connect_chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $links $chain_file
}
close $chain_file
check_constraints 3_place
global_placement -incremental -timing_driven -density $place_density

# PORT BUFFERS
# A buffer on every port, so that no port meets logic directly and the
# block's pins show one known load and drive.
buffer_ports

# REPAIR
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
