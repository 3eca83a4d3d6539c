source [file dirname [info script]]/setup.tcl

# Hand-off views of the top, from the clock balance stage's database. Each corner's
# timing view is written in a session that loads that corner alone, since
# with several loaded the fast view takes the slow clock-to-output. Called
# without VIEW_CORNER, the script runs itself once for each corner.
set view_dir $build_dir/views
set view_corners {slow SS typical TT fast FF}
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
set suffix [dict get $view_corners $corner]

# LIBRARIES OF ONE CORNER
# The staging buffers have one typical view, which serves every corner.
foreach lib [concat $corner_libs($corner) $lib_dir/$buffer_master.lib $lane_dir/views/${lane_master}_$suffix.lib] {
  read_liberty $lib
}
read_db $build_dir/8_balance.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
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
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing

# VIEWS
write_timing_model -library_name ${design}_$suffix -cell_name $design $view_dir/${design}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_spef $view_dir/$design.spef
}
