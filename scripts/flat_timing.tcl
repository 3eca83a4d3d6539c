source flow/lib/kit.tcl
source flow/lib/clock_budget.tcl

set lane_count 4

set misses 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

proc stop {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

# RUN SETTINGS
foreach name {FLAT_CORNER FLAT_MODE TOP_NETLIST LANE_NETLIST FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
array set library_corner {SS slow FF fast}
if {![info exists library_corner($corner)] || $mode ni {func shift}} {
  stop "corner $corner or mode $mode unknown"
}
set sdc constraints/vpu_top_$mode.sdc

# Without parasitics the run only shows that the inputs link and constrain,
# so it must be asked for by name and is never taken as sign-off.
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]
set inputs [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $sdc]
if {$parasitics eq "spef"} {
  foreach name {TOP_SPEF LANE_SPEF} {
    if {![info exists ::env($name)]} {
      stop "$name is not set"
    }
    lappend inputs $::env($name)
  }
} elseif {$parasitics ne "none"} {
  stop "FLAT_PARASITICS is spef or none, not $parasitics"
}
foreach path $inputs {
  if {![file exists $path] || [file size $path] == 0} {
    stop "$path is missing or empty"
  }
}
file mkdir [file dirname $::env(FLAT_REPORT)]
set report $::env(FLAT_REPORT)

# LIBRARIES
set macro_masters {fakeram_256x64 fakeram7_64x256}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $kit_dir/lef/$master.lef
}
foreach lib $corner_libs($library_corner($corner)) {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# NETLISTS AND PARASITICS
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier vpu_top
if {$parasitics eq "spef"} {
  read_spef $::env(TOP_SPEF)
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    read_spef -path u_lane$lane $::env(LANE_SPEF)
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [get_property [lindex [get_clocks clk] 0] period]

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
verdict setup/$mode/$corner [expr {$setup >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
verdict hold/$mode/$corner [expr {$hold >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
tee -file $report -quiet "report_checks -path_delay max -group_count 10 -format full_clock_expanded -digits 1"
tee -file $report -append -quiet "report_checks -path_delay min -group_count 10 -format full_clock_expanded -digits 1"

# PORT BUDGETS
# The worst setup slack of the paths from and to each group of ports whose
# input and output delays take its budget (350, 470 and 850 ps). The slack
# check covers them; this shows each group's margin.
if {$mode eq "func"} {
  set port_groups {issue_scalar {issue_* scalar_*} load_store {ld_* st_*} axi {axil_*}}
  foreach {group patterns} $port_groups {
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        if {[get_full_name $port] eq "axil_clk_en"} {
          continue
        }
        if {[get_property $port direction] eq "input"} {
          lappend inputs $port
        } else {
          lappend outputs $port
        }
      }
    }
    foreach {side ports} [list from $inputs to $outputs] {
      set worst ""
      foreach path [find_timing_paths -$side $ports -path_delay max -group_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        stop "no timed path $side the $group ports"
      }
      puts [format "INFO port_slack/$corner/$group/$side: %.1f ps" $worst]
    }
  }
}

# CLOCK ARRIVALS
set clock_pins [all_registers -edge_triggered -clock_pins]
set arrivals [register_arrivals $clock_pins]
if {[dict size $arrivals] == 0} {
  stop "no register clock pin has a clock arrival"
}
puts "clock pins: [llength $clock_pins], with an arrival: [dict size $arrivals]"

# INSERTION DELAY
# The limit, and the figures that each level's share covers: the top's
# tree up to the lanes' clk pins, and each lane's tree behind its pin.
if {$corner eq "SS"} {
  lassign [latest_arrival $arrivals] worst worst_pin
  verdict insertion/$mode/$corner [expr {$worst <= $insertion_limit}] \
    [format "%.1f ps at %s (limit %.0f ps)" $worst $worst_pin $insertion_limit]
  set pin_latest 0.0
  set inside_latest 0.0
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set pin_arrival [lindex [clock_arrival [get_pins u_lane$lane/clk]] 2]
    set pin_latest [expr {max($pin_latest, $pin_arrival)}]
    dict for {pin arrival} $arrivals {
      if {[string match u_lane$lane/* $pin]} {
        set inside_latest [expr {max($inside_latest, [lindex $arrival 2] - $pin_arrival)}]
      }
    }
  }
  puts [format "INFO shares/$mode/$corner: lane clk pins up to %.1f ps (top share %.0f ps), lanes' own trees up to %.1f ps (lane share %.0f ps)" \
    $pin_latest $top_insertion_share $inside_latest $lane_insertion_share]
}

# PORT REGISTER SKEW
# The shifter and strip registers of the top and the port registers of the
# four lanes are clocked within a window, since the rotate latency leaves no
# cycle for skew between them: a lane clocked early costs C5 its setup, one
# clocked late costs C4.
if {$mode eq "func"} {
  set register_set [dict create]
  foreach cell [cells_of [all_registers -edge_triggered -clock_pins]] {
    dict set register_set $cell 1
  }

  set strip {}
  foreach pattern $strip_patterns {
    set matched 0
    foreach cell [get_cells -quiet $pattern] {
      set name [get_full_name $cell]
      if {[dict exists $register_set $name]} {
        lappend strip $name
        incr matched
      }
    }
    if {$matched == 0} {
      stop "no top register matches $pattern"
    }
  }

  set lane_ports {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set inputs [get_pins -quiet [lmap port $lane_input_ports {string cat u_lane$lane/ $port}]]
    set outputs [get_pins -quiet [lmap port $lane_output_ports {string cat u_lane$lane/ $port}]]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      stop "the port pins of u_lane$lane are not found"
    }
    set found [lsearch -all -inline -glob [port_registers $inputs $outputs $register_set] u_lane$lane/*]
    if {[llength $found] == 0} {
      stop "no port register found in u_lane$lane"
    }
    lappend lane_ports {*}$found
  }
  puts "strip registers: [llength $strip], lane port registers: [llength $lane_ports]"

  proc timed {arrivals cells} {
    set timed {}
    foreach cell $cells {
      set time [mid_arrival $arrivals $cell]
      if {$time eq ""} {
        stop "$cell has no clock arrival"
      }
      lappend timed [list $time $cell]
    }
    return [lsort -real -index 0 $timed]
  }
  set strip_timed [timed $arrivals $strip]
  set lane_timed [timed $arrivals $lane_ports]
  lassign [lindex $strip_timed 0] strip_first strip_first_cell
  lassign [lindex $strip_timed end] strip_last strip_last_cell
  lassign [lindex $lane_timed 0] lane_first lane_first_cell
  lassign [lindex $lane_timed end] lane_last lane_last_cell
  set ahead [expr {$strip_last - $lane_first}]
  set behind [expr {$lane_last - $strip_first}]
  verdict skew/$corner [expr {$ahead <= $lane_ahead_limit && $behind <= $lane_behind_limit}] \
    [format "lane port registers up to %.1f ps before the strip registers (%s at %.1f, %s at %.1f; limit %.0f ps) and up to %.1f ps after them (%s at %.1f, %s at %.1f; limit %.0f ps), %d registers" \
       $ahead $lane_first_cell $lane_first $strip_last_cell $strip_last $lane_ahead_limit \
       $behind $lane_last_cell $lane_last $strip_first_cell $strip_first $lane_behind_limit \
       [expr {[llength $strip] + [llength $lane_ports]}]]

  set times [lmap entry $lane_timed {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set allowed [expr {$port_share * $period}]
  set worst 0.0
  set worst_cell ""
  foreach entry $lane_timed {
    lassign $entry time cell
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_cell $cell
    }
  }
  verdict ports/$corner [expr {$worst <= $allowed}] \
    [format "%.1f ps from the mean of %.1f ps at %s (limit %.1f ps)" $worst $mean $worst_cell $allowed]

  # PORT REGISTER PATHS
  # The worst paths between the shifter or fill registers and the lanes'
  # port registers, with the lane register's mid arrival less the top
  # register's, which the window is derived from.
  set shifter_out {}
  set shifter_in {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend shifter_out u_lane$lane/shf_out*
    lappend shifter_in u_lane$lane/shf_in*
  }
  set shifter_out [get_pins $shifter_out]
  set shifter_in [get_pins $shifter_in]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach {name ends} [list \
        C4 [find_timing_paths -path_delay $side -through $shifter_out -to [get_cells u_shifter.*] -group_path_count 1] \
        C5 [find_timing_paths -path_delay $side -from [get_cells u_shifter.*] -through $shifter_in -group_path_count 1] \
        fill [find_timing_paths -path_delay $side -from [get_cells u_transpose.fill_*] -through $shifter_in -group_path_count 1]] {
      if {[llength $ends] == 0} {
        stop "no $name path found"
      }
      set path_end [lindex $ends 0]
      set start [get_full_name [[get_property $path_end startpoint] instance]]
      set end [get_full_name [[get_property $path_end endpoint] instance]]
      if {$name eq "C4"} {
        lassign [list $start $end] lane_cell top_cell
      } else {
        lassign [list $end $start] lane_cell top_cell
      }
      puts [format "INFO paths/%s/%s/%s: slack %.1f ps from %s to %s, lane register %.1f ps after the top's" \
        $name $check $corner [get_property $path_end slack] $start $end \
        [expr {[mid_arrival $arrivals $lane_cell] - [mid_arrival $arrivals $top_cell]}]]
    }
  }
}

# VERDICT
if {$misses > 0} {
  puts "flat_timing $mode $corner: $misses check(s) failed, paths in $report"
  exit 1
}
puts "flat_timing $mode $corner: every check passed"
exit 0
