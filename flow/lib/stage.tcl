# RUN ENVIRONMENT
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set picture_dir $build_dir/pictures
file mkdir $report_dir $picture_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# LIBRARIES
# Both corners are loaded wherever the flow repairs, so that hold is seen at
# the fast corner while setup is repaired at the slow one.
proc read_libraries {macro_libs} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat $::corner_libs($corner) [dict get $macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_libraries {macro_lefs} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# CONSTRAINTS
# A constraint that matches nothing is only a warning to the timer, so the
# messages are kept and any such warning stops the flow.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    fail "constraints $sdc not found"
  }
  tee -variable messages "read_sdc $sdc"
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no match|does nothing)} $messages]
  if {$misses > 0} {
    fail "$misses constraint(s) in $sdc match nothing"
  }
  source $::rc_script
  set_dont_use $::dont_use_cells
  foreach command $::design_settings {
    {*}$command
  }
}

proc check_constraints {tag} {
  set report $::report_dir/${tag}_check_setup.rpt
  tee -file $report -quiet "check_setup -verbose -unconstrained_endpoints -no_clock"
  set text [read [set channel [open $report]]]
  close $channel
  if {[regexp {([0-9]+) unconstrained endpoint} $text -> count] && $count > 0} {
    fail "$count unconstrained endpoint(s), see $report"
  }
  if {[regexp {([0-9]+) unclocked register} $text -> count] && $count > 0} {
    fail "$count unclocked register(s), see $report"
  }
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pin(s) unconnected"
  }
}

proc check_withdrawn_masters {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::withdrawn_masters} {
      fail "[$inst getName] instantiates the withdrawn [[$inst getMaster] getName]"
    }
  }
}

# DATABASES
proc open_stage {odb sdc macro_libs} {
  read_libraries $macro_libs
  read_db $odb
  read_constraints $sdc
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# REPORTS
proc report_stage_timing {tag} {
  set report $::report_dir/${tag}_timing.rpt
  tee -file $report -quiet "report_checks -path_delay max -group_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1"
  tee -file $report -append -quiet "report_checks -path_delay min -group_count 5 -digits 1"
  tee -file $report -append -quiet "report_wns -digits 1"
  tee -file $report -append -quiet "report_tns -digits 1"
  tee -file $report -append -quiet "report_worst_slack -min -digits 1"
  tee -file $report -append -quiet "report_design_area"
  puts "$tag: wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"
}

# The router draws no pictures, so the open tool draws one from the DEF.
proc draw_picture {def name lefs} {
  set ::env(PICTURE_DEF) $def
  set ::env(PICTURE_PNG) $::picture_dir/$name.png
  set ::env(PICTURE_LEFS) $lefs
  set ::env(QT_QPA_PLATFORM) offscreen
  if {[catch {exec openroad -no_init -no_splash -exit scripts/picture.tcl >& $::report_dir/${name}_picture.log}]} {
    fail "picture $name failed, see $::report_dir/${name}_picture.log"
  }
}
