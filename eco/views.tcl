# The top's view scripts (flow/vpu_top), run on the ECO's database in place
# of the clock balance stage's. ECO_VIEW_SCRIPT names the script. Each
# timing view is written in a session of its own, as that script does.
set script flow/vpu_top/$::env(ECO_VIEW_SCRIPT).tcl
if {$::env(ECO_VIEW_SCRIPT) eq "views" && ![info exists ::env(VIEW_CORNER)]} {
  file mkdir $::env(BUILD_DIR)/reports
  foreach corner {slow typical fast} {
    set ::env(VIEW_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >& $::env(BUILD_DIR)/reports/views_$corner.log}]} {
      puts "FLOW ERROR: the $corner view failed, see $::env(BUILD_DIR)/reports/views_$corner.log"
      exit 1
    }
  }
  exit 0
}

rename read_db read_stage_db
proc read_db {path} {
  read_stage_db [regsub {8_balance\.odb$} $path 9_cycles.odb]
}
source $script
