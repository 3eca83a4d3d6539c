source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/final.tcl

set ::clock_tree_built 1
set start [expr {[file exists $build_dir/6_final.odb] ? "6_final" : "5_route"}]
open_stage $build_dir/$start.odb $func_sdc $macro_libs
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "eco: from $start"

# PARASITICS
define_process_corner -ext_model_index 0 X
set signoff_dir [file dirname $build_dir]/signoff/$design
if {[read_signoff_parasitics $signoff_dir]} {
  puts "eco: parasitics from $signoff_dir/parasitics"
} else {
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  puts "eco: no sign-off parasitics, extracted afresh"
}

# ENDPOINTS TO REPAIR
set before [report_corner_timing 7_eco_before]
tee -file $report_dir/7_eco_endpoints.rpt -quiet "report_checks -path_delay min_max -slack_max 0 -group_count 200 -endpoint_count 1 -format end"
set misses 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      incr misses
    }
  }
}

set lefs [concat $tech_lef $cell_lefs $macro_lefs]
if {$misses == 0} {
  # NOTHING TO REPAIR
  puts "eco: setup and hold are met at both corners, so the database is passed on unchanged"
  write_def $build_dir/7_eco.def
  write_verilog -remove_cells [physical_cells] $build_dir/7_eco.v
  write_final_gds 7_eco $lefs {}
  write_db $build_dir/7_eco.odb
  exit 0
}

# REPAIR
remove_fillers
set marks [net_marks]
global_route -start_incremental
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
place_changed_cells $marks

# REROUTE
set changed [changed_nets $marks]
puts "eco: [llength $changed] net(s) changed"
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fill_masters
global_connect
check_placement
check_supplies
route_in_detail 7_eco [layer_range $signal_layers]
global_connect
check_supplies

# SAVE
write_def $build_dir/7_eco.def
write_verilog -remove_cells [physical_cells] $build_dir/7_eco.v
write_final_gds 7_eco $lefs {}
write_db $build_dir/7_eco.odb

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $rcx_rules -for_timing
set after [report_corner_timing 7_eco]
set summary [open $report_dir/7_eco_summary.rpt w]
puts $summary "changed_nets [llength $changed]"
puts $summary [join $before \n]
puts $summary [join $after \n]
close $summary
