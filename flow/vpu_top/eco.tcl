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
# The stage extracts its own wires rather than reading a sign-off run's, so
# that a clean build repeats it exactly.
extract_parasitics -ext_model_file $rcx_rules -for_timing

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

# SLEW MISSES
# Hold repair after the route stage's slew repair can leave a weak delay
# buffer driving several loads, as on a branch of scan_en. Both modes hold
# scan_en constant, so the timer gives its tree no transitions at all, while
# sign-off judged one branch at 341 ps against 320 ps. scan_en is set free
# while slews are counted and repaired, and held again for timing repair.
# Liberty's transition limits are counted at every corner from the timer's
# report.
set held_ports [get_ports scan_en]
proc slew_violations {report} {
  unset_case_analysis $::held_ports
  with_output_to_variable text {report_check_types -max_slew -violators}
  set channel [open $report w]
  puts $channel $text
  close $channel
  set_case_analysis 0 $::held_ports
  return [regexp -all -line {\(VIOLATED\)} $text]
}
set slew_misses [slew_violations $report_dir/7_eco_slew_before.rpt]
puts "eco: $slew_misses pin(s) over their transition limit"
incr misses $slew_misses

set lefs [concat $tech_lef $cell_lefs $macro_lefs]
if {$misses == 0} {
  # NOTHING TO REPAIR
  puts "eco: setup and hold are met at both corners, so the database is passed on unchanged"
  write_def $build_dir/7_eco.def
  write_verilog -remove_cells [physical_cells] $build_dir/7_eco.v
  write_final_gds 7_eco $lefs [list $lane_master $lane_dir/6_final.gds]
  write_db $build_dir/7_eco.odb
  exit 0
}

# REPAIR
remove_fillers
set marks [net_marks]
global_route -start_incremental
unset_case_analysis $held_ports
repair_design
set_case_analysis 0 $held_ports
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
# Hold repair strings its weakest delay cells onto lane inputs without
# counting their transitions: at 81d449c the ECO's hold round left ten
# HB1xp67 driving lane wd_in pins at 420 to 681 ps against 320 ps. The slew
# repair runs again on what it added, and hold repair once more on what
# that changed.
unset_case_analysis $held_ports
repair_design
set_case_analysis 0 $held_ports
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
write_final_gds 7_eco $lefs [list $lane_master $lane_dir/6_final.gds]
write_db $build_dir/7_eco.odb

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $rcx_rules -for_timing
set after [report_corner_timing 7_eco]
set slew_after [slew_violations $report_dir/7_eco_slew_after.rpt]
puts "eco: $slew_after pin(s) over their transition limit after the ECO"
set summary [open $report_dir/7_eco_summary.rpt w]
puts $summary "changed_nets [llength $changed]"
puts $summary "slew_violations_before $slew_misses"
puts $summary "slew_violations_after $slew_after"
puts $summary [join $before \n]
puts $summary [join $after \n]
close $summary
