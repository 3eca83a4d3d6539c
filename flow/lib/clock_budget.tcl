# CLOCK BUDGETS
# Late arrivals at SS with the 5% derate, as flat timing reads them. Each
# level's clock stage aims at its own share, so the margin stays unspent.
set top_insertion_share 210.0        ;# ps, clk port of the top to the lanes' clk pins
set lane_insertion_share 220.0       ;# ps, clk pin of the lane to its latest register
set insertion_margin 15.0            ;# ps
set insertion_limit [expr {$top_insertion_share + $lane_insertion_share + $insertion_margin}]

# Mid arrivals of the lanes' port registers against the top's strip
# registers, at SS and FF. Early lanes cost setup on C5 and late lanes cost
# setup on C4.
set lane_ahead_limit 60.0            ;# ps, lane port registers before the strip registers
set lane_behind_limit 20.0           ;# ps, lane port registers after the strip registers
set port_share 0.05                  ;# of the period, port registers from their mean

set strip_patterns {u_shifter.* strip_* u_transpose.capture_* u_transpose.fill_*}
set lane_input_ports {ctl_* shf_in*}
set lane_output_ports {shf_out* stat_*}

# ARRIVALS
# The rising clock edge at a register clock pin as {clock early late} in ps,
# read from the timer's own arrival report, of one scene where given.
proc clock_arrival {pin {scene ""}} {
  set command [list report_arrival -digits 3]
  if {$scene ne ""} {
    lappend command -scene $scene
  }
  with_output_to_variable text [concat $command [list $pin]]
  foreach line [split $text \n] {
    if {[regexp {^\s*\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      return [list $clock $early $late]
    }
  }
  return {}
}

proc register_arrivals {pins {scene ""}} {
  set arrivals {}
  foreach pin $pins {
    set found [clock_arrival $pin $scene]
    if {[llength $found]} {
      dict set arrivals [get_full_name $pin] $found
    }
  }
  return $arrivals
}

proc latest_arrival {arrivals} {
  set worst_pin ""
  set worst -1.0
  dict for {pin arrival} $arrivals {
    if {[lindex $arrival 2] > $worst} {
      set worst [lindex $arrival 2]
      set worst_pin $pin
    }
  }
  return [list $worst $worst_pin]
}

proc cells_of {pins} {
  set cells {}
  foreach pin $pins {
    dict set cells [get_full_name [$pin instance]] 1
  }
  return [dict keys $cells]
}

# Registers that take an input or drive an output, of those named in
# register_set.
proc port_registers {inputs outputs register_set} {
  set found {}
  foreach cell [concat [cells_of [get_fanout -from $inputs -endpoints_only -flat]] \
                       [cells_of [get_fanin -to $outputs -startpoints_only -flat]]] {
    if {[dict exists $register_set $cell]} {
      dict set found $cell 1
    }
  }
  return [lsort [dict keys $found]]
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

# CLOCK STAGE REPORT
# Lines of the stage's own figures against its share, written to the report
# and printed. A miss does not stop the stage: flat timing holds the limits
# on the routed levels.
proc report_clock_budget {report lines} {
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "clock budget: $line"
  }
}

proc budget_word {value limit} {
  return [expr {$value <= $limit ? "met" : "MISSED"}]
}
