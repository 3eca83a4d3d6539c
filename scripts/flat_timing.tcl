source flow/lib/kit.tcl

# LIMITS
set max_insertion 350.0              ;# ps at SS, clk to any register
set max_group_skew 30.0              ;# ps, top strip registers and lane port registers
set port_share 0.05                  ;# of the period, lane port registers from their mean
set lane_count 4
set strip_patterns {u_shifter.* strip_* u_transpose.capture_* u_transpose.fill_*}
set lane_input_ports {ctl_* shf_in*}
set lane_output_ports {shf_out* stat_*}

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

# CLOCK ARRIVALS
# The rising clock edge at each register clock pin, as early and late
# arrival in ps, read from the timer's own arrival report.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set arrivals {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      lappend arrivals [list $clock $early $late]
    }
  }
  return $arrivals
}

proc register_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set found [clock_arrival $pin]
    if {[llength $found]} {
      dict set arrivals [get_full_name $pin] [lindex $found 0]
    }
  }
  return $arrivals
}

set clock_pins [all_registers -edge_triggered -clock_pins]
set arrivals [register_arrivals $clock_pins]
if {[dict size $arrivals] == 0} {
  stop "no register clock pin has a clock arrival"
}
puts "clock pins: [llength $clock_pins], with an arrival: [dict size $arrivals]"

# INSERTION DELAY
if {$corner eq "SS"} {
  set worst_pin ""
  set worst -1.0
  dict for {pin arrival} $arrivals {
    set late [lindex $arrival 2]
    if {$late > $worst} {
      set worst $late
      set worst_pin $pin
    }
  }
  verdict insertion/$mode/$corner [expr {$worst <= $max_insertion}] \
    [format "%.1f ps at %s (limit %.0f ps)" $worst $worst_pin $max_insertion]
}

# PORT REGISTER SKEW
# The shifter and strip registers of the top and the port registers of the
# four lanes must be clocked together, since the rotate latency allows no
# slack for skew between them.
proc cells_of {pins} {
  set cells {}
  foreach pin $pins {
    dict set cells [get_full_name [$pin instance]] 1
  }
  return [dict keys $cells]
}

proc mid_arrival {arrivals cell} {
  foreach pin [get_pins -quiet $cell/CLK] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      lassign [dict get $arrivals $name] clock early late
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

if {$mode eq "func"} {
  set registers [cells_of [all_registers -edge_triggered -clock_pins]]
  set register_set [dict create]
  foreach cell $registers {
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
    set found 0
    set inputs [get_pins -quiet [lmap port $lane_input_ports {string cat u_lane$lane/ $port}]]
    set outputs [get_pins -quiet [lmap port $lane_output_ports {string cat u_lane$lane/ $port}]]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      stop "the port pins of u_lane$lane are not found"
    }
    foreach cell [concat [cells_of [get_fanout -from $inputs -endpoints_only -flat]] \
                         [cells_of [get_fanin -to $outputs -startpoints_only -flat]]] {
      if {[dict exists $register_set $cell] && [string match u_lane$lane/* $cell]} {
        lappend lane_ports $cell
        incr found
      }
    }
    if {$found == 0} {
      stop "no port register found in u_lane$lane"
    }
  }
  set lane_ports [lsort -unique $lane_ports]
  puts "strip registers: [llength $strip], lane port registers: [llength $lane_ports]"

  set group {}
  foreach cell [concat $strip $lane_ports] {
    set time [mid_arrival $arrivals $cell]
    if {$time eq ""} {
      stop "$cell has no clock arrival"
    }
    lappend group [list $time $cell]
  }
  set group [lsort -real -index 0 $group]
  lassign [lindex $group 0] earliest earliest_cell
  lassign [lindex $group end] latest latest_cell
  verdict skew/$corner [expr {$latest - $earliest <= $max_group_skew}] \
    [format "%.1f ps between %s (%.1f) and %s (%.1f), %d registers (limit %.0f ps)" \
       [expr {$latest - $earliest}] $earliest_cell $earliest $latest_cell $latest [llength $group] $max_group_skew]

  set times [lmap cell $lane_ports {mid_arrival $arrivals $cell}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set allowed [expr {$port_share * $period}]
  set worst 0.0
  set worst_cell ""
  foreach cell $lane_ports time $times {
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_cell $cell
    }
  }
  verdict ports/$corner [expr {$worst <= $allowed}] \
    [format "%.1f ps from the mean of %.1f ps at %s (limit %.1f ps)" $worst $mean $worst_cell $allowed]
}

# VERDICT
if {$misses > 0} {
  puts "flat_timing $mode $corner: $misses check(s) failed, paths in $report"
  exit 1
}
puts "flat_timing $mode $corner: every check passed"
exit 0
