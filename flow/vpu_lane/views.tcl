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
