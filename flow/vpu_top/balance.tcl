source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/final.tcl

set ::clock_tree_built 1
open_stage $build_dir/7_eco.odb $func_sdc $macro_libs
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $rcx_rules -for_timing
set before [report_corner_timing 8_balance_before]

# STRIP CLOCK DELAYS
# The strip's gated branches behind few cells arrive early at FF, where wire
# delay does not shrink with the cells, and the earliest strip registers set
# the late side of the strip-to-lane window (the plan, section Clocks). Each
# point takes one buffer: after a clock gate's output, for the whole gated
# branch, or in front of the named pins only. The points follow this build's
# tree, so a point that is missing stops the stage.
set delay_after_gates {
  u_transpose.u_gate_capture_odd.u_icg  BUFx12f_ASAP7_75t_L
  u_transpose.u_gate_fill_b.u_icg       BUFx12f_ASAP7_75t_L
  u_shifter.g_column[0].u_gate.u_icg    BUFx6f_ASAP7_75t_L
  u_shifter.g_column[1].u_gate.u_icg    BUFx12f_ASAP7_75t_L
}
set delay_before_pins {
  clkbuf_7_8__f_clk/A                    BUFx6f_ASAP7_75t_L
  u_transpose.fill_lanes_q[1]$_DFF_P_/CLK BUFx4f_ASAP7_75t_L
  clkbuf_6_0_0_clk/A                     BUFx6f_ASAP7_75t_L
  clkbuf_2_0_0__09976_/A                 BUFx6f_ASAP7_75t_L
}

remove_fillers
set marks [net_marks]
global_route -start_incremental
set block [ord::get_db_block]
set added {}

# The new net keeps the clock type and the tree's wide-wire rule of the net
# that it splits, so that the router treats it as part of the tree.
proc add_clock_delay {split buffer} {
  set inst [$::block findInst [get_full_name $buffer]]
  set net [[$inst findITerm Y] getNet]
  $net setSigType CLOCK
  if {[$split getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$split getNonDefaultRule]
  }
  lappend ::added [$inst getName]
  puts "balance: [$inst getName] ([[$inst getMaster] getName]) drives [$net getName], split from [$split getName]"
}

foreach {gate master} $delay_after_gates {
  set pin [get_pins -quiet $gate/GCLK]
  if {[llength $pin] != 1} {
    fail "no clock gate output $gate/GCLK"
  }
  set net [get_nets -of_objects $pin]
  set split [$block findNet [get_full_name $net]]
  add_clock_delay $split [insert_buffer -buffer_cell $master -net $net -buffer_name strip_delay -net_name strip_delay]
}
foreach {name master} $delay_before_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no clock pin $name"
  }
  set split [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  add_clock_delay $split [insert_buffer -buffer_cell $master -load_pins $pin -buffer_name strip_delay -net_name strip_delay]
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
route_in_detail 8_balance [layer_range $signal_layers]
global_connect
check_supplies

# SAVE
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
write_def $build_dir/8_balance.def
write_verilog -remove_cells [physical_cells] $build_dir/8_balance.v
write_final_gds 8_balance $lefs [list $lane_master $lane_dir/6_final.gds]
write_db $build_dir/8_balance.odb

# TIMING AFTER
extract_parasitics -ext_model_file $rcx_rules -for_timing
set after [report_corner_timing 8_balance]
set summary [open $report_dir/8_balance_summary.rpt w]
puts $summary "buffers_added [llength $added] [join $added]"
puts $summary "changed_nets [llength $changed]"
puts $summary [join $before \n]
puts $summary [join $after \n]
close $summary
