source [file dirname [info script]]/setup.tcl

# Each corner's timing view is written in a session that loads that corner
# alone. With several loaded, the fast view takes the slow clock-to-output.
# Called without VIEW_CORNER, the script runs itself once for each corner.
file mkdir $view_dir
if {![info exists ::env(VIEW_CORNER)]} {
  foreach corner [dict keys $view_corners] {
    set ::env(VIEW_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >& $report_dir/views_$corner.log}]} {
      fail "the $corner view failed, see $report_dir/views_$corner.log"
    }
  }
  exit 0
}
set corner $::env(VIEW_CORNER)
if {![dict exists $view_corners $corner]} {
  fail "VIEW_CORNER must be one of [dict keys $view_corners], not $corner"
}

# LIBRARIES OF ONE CORNER
# The banks have one typical view, which serves every corner.
foreach lib [concat $corner_libs($corner) $lib_dir/$bank_master.lib] {
  read_liberty $lib
}

# The views come from the furthest stage that has been saved.
foreach stage {6_final 5_route 4_cts 3_place} {
  if {[file exists $build_dir/$stage.odb]} {
    break
  }
}
puts "views: $corner from $stage"
read_db $build_dir/$stage.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# The driving cell on the clock port would be counted into every arc of the
# model, so the view is timed from a copy of the SDC without those lines.
set channel [open $func_sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set view_sdc $view_dir/${design}_view_$corner.sdc
set channel [open $view_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_constraints $view_sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
# A routed block is timed on its extracted wires. Against extraction,
# placement estimates on the routed lane shifted the views' hold constraints
# at its inputs by -18 to +36 ps (SS) and -11 to +21 ps (FF), and setup
# constraints by up to 48 ps, which can hide hold misses at the top.
if {$stage in {6_final 5_route}} {
  extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
  estimate_parasitics -placement
}

# VIEWS
set suffix [dict get $view_corners $corner]
write_timing_model -library_name ${design}_$suffix -cell_name $design $view_dir/${design}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# PORT REGISTER INSERTION
# The top builds its strip's clock to the lanes' port registers, so each
# corner's view states their clock arrival behind the clk pin (mid of early
# and late, in ps): the count, the mean, the earliest and the latest.
set register_set [dict create]
foreach cell [cells_of [all_registers -edge_triggered -clock_pins]] {
  dict set register_set $cell 1
}
set port_cells [port_registers [get_ports $lane_input_ports] [get_ports $lane_output_ports] $register_set]
set times {}
foreach cell $port_cells {
  set arrival [clock_arrival [get_pins $cell/CLK]]
  if {[llength $arrival] == 0} {
    fail "port register $cell has no clock arrival"
  }
  lappend times [expr {([lindex $arrival 1] + [lindex $arrival 2]) / 2.0}]
}
if {[llength $times] == 0} {
  fail "no port register found"
}
set times [lsort -real $times]
set channel [open $view_dir/${design}_${suffix}_clock.txt w]
puts $channel [format "port_registers %d mean %.2f earliest %.2f latest %.2f" [llength $times] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
close $channel
