source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/final.tcl

set ::clock_tree_built 1
open_stage $build_dir/7_eco.odb $func_sdc $macro_libs
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $rcx_rules -for_timing
set before [report_corner_timing 8_balance_before]

# STRIP AGAINST THE LANES
# The clock stage balanced the strip's leaf nets on placement estimates. On
# extracted wires, leaf nets of strip registers that are still early at
# either corner get one more delay buffer each, found by timing as there,
# and only the changed nets are routed again.
remove_fillers
set marks [net_marks]
global_route -start_incremental
set lane_names [lmap inst [find_macros $lane_master] {$inst getName}]
lassign [balance_strip 8_balance $lane_dir/views $lane_names 1 {}] added window_before

# HOLD AND SLEW
# A delayed branch captures later, so paths into it lose hold. They are
# repaired as in the ECO, and the new hold buffers' loads are then held to
# the slew and load limits with scan_en set free (the ECO stage, section
# SLEW MISSES, gives the reason), before the changed nets are routed again.
if {[llength $added] > 0} {
  repair_timing -hold -hold_margin $hold_margin
  set held_ports [get_ports scan_en]
  unset_case_analysis $held_ports
  repair_design
  set_case_analysis 0 $held_ports
}
place_changed_cells $marks

# REROUTE
set changed [changed_nets $marks]
puts "balance: [llength $added] buffer(s) added, [llength $changed] net(s) changed"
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
if {[llength $changed] > 0} {
  route_in_detail 8_balance [layer_range $signal_layers]
  global_connect
  check_supplies
}

# SAVE
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
write_def $build_dir/8_balance.def
write_verilog -remove_cells [physical_cells] $build_dir/8_balance.v
write_final_gds 8_balance $lefs [list $lane_master $lane_dir/6_final.gds]
write_db $build_dir/8_balance.odb

# TIMING AFTER
extract_parasitics -ext_model_file $rcx_rules -for_timing
set after [report_corner_timing 8_balance]
set held_ports [get_ports scan_en]
unset_case_analysis $held_ports
with_output_to_variable slew_text {report_check_types -max_slew -max_capacitance -violators}
set_case_analysis 0 $held_ports
set slew_after [regexp -all -line {\(VIOLATED\)} $slew_text]
puts "balance: $slew_after pin(s) over their transition or load limit"
lassign [read_strip_window "8_balance after" [lane_insertion $lane_dir/views] $lane_names] windows window_after
set summary [open $report_dir/8_balance_summary.rpt w]
puts $summary "buffers_added [llength $added] [join $added]"
puts $summary "changed_nets [llength $changed]"
puts $summary "slew_or_load_violations_after $slew_after"
puts $summary [join $before \n]
puts $summary [join $window_before \n]
puts $summary [join $after \n]
puts $summary [join $window_after \n]
close $summary
