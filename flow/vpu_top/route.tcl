source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/route.tcl

# The top's global routing leaves a few dozen tracks of overflow along the
# strip's lower edge, under the buffers of the south pins, which the
# detailed router clears: 22 tracks at 485429a routed with no violation.
set max_overflow 100

# The port budgets count from the tree's mean arrival, so the constraints
# are read once with the tree taken as built.
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb $func_sdc $macro_libs
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
check_supplies

# GLOBAL ROUTE
# M6 and M7 over the lanes carry long straight runs with vias only at their
# ends, so they give up only 5%. M2, M3 and M5 keep room for pin access in
# the strip.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
set overflow [route_globally 5_route]
estimate_parasitics -global_routing
report_corner_timing 5_route_global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Hold repair does not count the transitions of the delay cells that it
# adds (three HB1xp67 at 420 to 544 ps against 320 ps at 81d449c), so the
# slew repair runs again on them.
repair_design
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing 5_route_repaired

# ANTENNAS
# The kit's LEF states no antenna rules, so the check is expected to find
# nothing. Bridges alone are used if it does, since the kit has no diode.
if {[check_antennas -report_file $report_dir/5_route_antennas.rpt] > 0} {
  repair_antennas -jumper_only
}

# FILL
filler_placement $fill_masters
global_connect
check_placement
check_supplies

# DETAILED ROUTE
# The router's own rounds leave a few violations between dense lane pins at
# the strip's upper edge. The nets that its report names then lose their
# wires and are routed again on their global routes, up to reroute_rounds
# times, before the stage gives up.
proc route_pass {report layers} {
  lassign $layers bottom top
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  return [router_violations $report]
}

proc reported_nets {report} {
  set names {}
  set channel [open $report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    dict set names $name 1
  }
  close $channel
  return [dict keys $names]
}

set reroute_rounds 3
set_thread_count $route_threads
set drc_report $report_dir/5_route_drc.rpt
set violations [route_pass $drc_report [layer_range $signal_layers]]
for {set round 1} {$violations > 0 && $round <= $reroute_rounds} {incr round} {
  file copy -force $drc_report $report_dir/5_route_drc_round$round.rpt
  set names [reported_nets $drc_report]
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$cleared == 0} {
    break
  }
  puts "5_route: round $round, $violations violation(s), wires of $cleared net(s) removed and routed again"
  set violations [route_pass $drc_report [layer_range $signal_layers]]
}
if {$violations > 0} {
  write_db $build_dir/5_route_violations.odb
  fail "the router left $violations violation(s), see $drc_report"
}
global_connect
check_supplies

# SAVE
save_stage 5_route

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches from the database, so it follows the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules -for_timing
set wire_length [routed_wire_length 5_route]
set corners [report_corner_timing 5_route]
report_stage_timing 5_route
set summary [open $report_dir/5_route_summary.rpt w]
puts $summary "overflow $overflow"
puts $summary "router_violations $violations"
puts $summary [format "wire_length_um %.0f" $wire_length]
puts $summary [join $corners \n]
close $summary
puts [format "5_route: overflow %d, router violations %d, wire length %.0f um" $overflow $violations $wire_length]
