# Earliest data at the lanes' input pins on the routed top, counted from the
# clock arrival at the register that launches it, at one corner. The lane's
# input hold budgets are this less the window's late side.
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/clock_budget.tcl

foreach name {BOUNDARY_DB BOUNDARY_CORNER LANE_VIEWS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
array set library_corner {SS slow FF fast}
set corner $::env(BOUNDARY_CORNER)
if {![info exists library_corner($corner)]} {
  fail "BOUNDARY_CORNER is SS or FF, not $corner"
}

# ONE CORNER
foreach lib [concat $corner_libs($library_corner($corner)) \
               $lib_dir/fakeram7_64x256.lib $::env(LANE_VIEWS)/vpu_lane_$corner.lib] {
  read_liberty $lib
}
read_db $::env(BOUNDARY_DB)
set ::clock_tree_built 1
read_constraints constraints/vpu_top_func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing

# EARLIEST ARRIVAL BY PIN GROUP
set groups {ctl_* lane_id* shf_in* rst_n scan_en scan_in*}
foreach group $groups {
  set earliest ""
  set where ""
  foreach lane {0 1 2 3} {
    foreach pin [get_pins -quiet u_lane$lane/$group] {
      if {[catch {find_timing_paths -path_delay min -through $pin -group_path_count 1} path_ends]} {
        continue
      }
      foreach path_end $path_ends {
        set start [get_property $path_end startpoint]
        set launch 0.0
        if {[get_property $start direction] ne "input"} {
          set arrival [clock_arrival [get_pins -quiet [get_full_name [$start instance]]/CLK]]
          if {[llength $arrival] == 0} {
            continue
          }
          set launch [expr {([lindex $arrival 1] + [lindex $arrival 2]) / 2.0}]
        }
        set at_pin ""
        foreach point [get_property $path_end points] {
          if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            set at_pin [get_property $point arrival]
          }
        }
        if {$at_pin eq ""} {
          continue
        }
        set delay [expr {$at_pin - $launch}]
        if {$earliest eq "" || $delay < $earliest} {
          set earliest $delay
          set where "[get_full_name $start] to [get_full_name $pin]"
        }
      }
    }
  }
  if {$earliest eq ""} {
    puts "boundary $corner $group: no timed path"
  } else {
    puts [format "boundary %s %s: earliest %.1f ps from the launching clock, %s" $corner $group $earliest $where]
  }
}
