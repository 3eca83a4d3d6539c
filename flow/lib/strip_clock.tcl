# STRIP CLOCK AGAINST THE LANES
# The strip's registers and the lanes' port registers must be clocked within
# the window of the plan (section Clocks): lane port registers at most 60 ps
# before the latest strip register and at most 20 ps after the earliest. The
# lanes' port registers lie behind their clk pins, at the insertion that each
# corner's view of the lane states. A gated strip branch made mostly of cells
# speeds up more from SS to FF than a lane port register, so the branches
# that are early at FF are found here, by timing, and each gets one delay
# buffer, in front of its clock gate or, ungated, of its leaf net.

set strip_late_aim 10.0              ;# ps, lane port registers after the earliest strip register
set strip_early_aim 50.0             ;# ps, lane port registers before the latest strip register
set strip_delay_buffer BUFx4f_ASAP7_75t_L
set strip_least_need 3.0             ;# ps over the aim before a branch is delayed
set strip_buffer_slow_delay 30.0     ;# ps, the delay buffer into a gate's clock pin at SS

# Port register insertion of the lane behind its clk pin, from the line
# that the lane's views write for each corner: {mean earliest latest}.
proc lane_view_insertion {view_dir suffix} {
  set path $view_dir/vpu_lane_${suffix}_clock.txt
  if {![file exists $path]} {
    fail "$path is missing: the lane's views state no port register insertion"
  }
  set channel [open $path]
  set line [gets $channel]
  close $channel
  if {![regexp {^port_registers [0-9]+ mean (\S+) earliest (\S+) latest (\S+)$} $line -> mean earliest latest]} {
    fail "$path: unreadable line '$line'"
  }
  return [list $mean $earliest $latest]
}

# A register's leaf net and the clock gate above it, through the tree's
# buffers, or no gate: {gate leaf}. A gated branch is delayed as a whole, in
# front of its gate, where the window allows, and else leaf by leaf.
proc clock_group {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [$driver getName] $leaf]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $leaf]
}

proc mid_of {arrival} {
  return [expr {([lindex $arrival 1] + [lindex $arrival 2]) / 2.0}]
}

# Arrivals of one scene: the lanes' port registers as {earliest latest} and
# the strip's registers grouped by their leaf clock net, each group as
# {earliest latest count gate}.
proc strip_window {scene insertion lane_names} {
  lassign $insertion mean earliest latest
  set lane_first ""
  set lane_last ""
  foreach name $lane_names {
    set arrival [clock_arrival [get_pins $name/clk] $scene]
    if {[llength $arrival] == 0} {
      fail "$name/clk has no clock arrival at $scene"
    }
    set pin [mid_of $arrival]
    set first [expr {$pin + $earliest}]
    set last [expr {$pin + $latest}]
    set lane_first [expr {$lane_first eq "" ? $first : min($lane_first, $first)}]
    set lane_last [expr {$lane_last eq "" ? $last : max($lane_last, $last)}]
  }
  set registers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set groups [dict create]
  foreach pattern $::strip_patterns {
    foreach cell [get_cells -quiet $pattern] {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $pin] != 1 || ![dict exists $registers [get_full_name $pin]]} {
        continue
      }
      set arrival [clock_arrival $pin $scene]
      if {[llength $arrival] == 0} {
        continue
      }
      set time [mid_of $arrival]
      lassign [clock_group [get_full_name $cell]] gate net
      if {[dict exists $groups $net]} {
        lassign [dict get $groups $net] first last count
        dict set groups $net [list [expr {min($first, $time)}] [expr {max($last, $time)}] [incr count] $gate]
      } else {
        dict set groups $net [list $time $time 1 $gate]
      }
    }
  }
  if {[dict size $groups] == 0} {
    fail "no strip register matches $::strip_patterns"
  }
  return [list $lane_first $lane_last $groups]
}

proc window_sides {window} {
  lassign $window lane_first lane_last groups
  set strip_first ""
  set strip_last ""
  dict for {net group} $groups {
    lassign $group first last
    set strip_first [expr {$strip_first eq "" ? $first : min($strip_first, $first)}]
    set strip_last [expr {$strip_last eq "" ? $last : max($strip_last, $last)}]
  }
  return [list [expr {$strip_last - $lane_first}] [expr {$lane_last - $strip_first}]]
}

# The need of a group of registers over the late aim at either corner, and
# the room that the early aim leaves its latest register at SS.
proc group_need {fast slow windows} {
  lassign [dict get $windows slow] slow_lane_first slow_lane_last
  lassign [dict get $windows fast] fast_lane_first fast_lane_last
  lassign $fast fast_first
  lassign $slow slow_first slow_last
  set need [expr {max($fast_lane_last - $fast_first, $slow_lane_last - $slow_first) - $::strip_late_aim}]
  set room [expr {$::strip_early_aim - ($slow_last - $slow_lane_first)}]
  return [list $need $room]
}

proc merge_group {a b} {
  if {$a eq ""} {
    return $b
  }
  lassign $a first last count
  lassign $b other_first other_last other_count
  return [list [expr {min($first, $other_first)}] [expr {max($last, $other_last)}] [expr {$count + $other_count}]]
}

proc add_strip_delay {tag kind name count need} {
  if {$kind eq "gate"} {
    set load [get_pins $name/CLK]
    set split [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $load]]]
    set buffer [insert_buffer -buffer_cell $::strip_delay_buffer -load_pins $load -buffer_name strip_delay -net_name strip_delay]
  } else {
    set split [[ord::get_db_block] findNet $name]
    if {$split eq "NULL"} {
      fail "leaf net $name not found"
    }
    set buffer [insert_buffer -buffer_cell $::strip_delay_buffer -net [get_nets $name] -buffer_name strip_delay -net_name strip_delay]
  }
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set new_net [[$inst findITerm Y] getNet]
  $new_net setSigType CLOCK
  if {[$split getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$split getNonDefaultRule]
  }
  puts [format "%s: %s (%s) in front of %s %s, %d registers %.1f ps over the late aim" $tag [$inst getName] $::strip_delay_buffer $kind $name $count $need]
  return [$inst getName]
}

# One round. A gated branch whose earliest register sets the late side over
# the aim, at either corner, gets a buffer in front of its gate if its latest
# register at SS keeps the early aim with the buffer's delay; otherwise each
# of its leaf nets is judged alone, as ungated leaf nets are. Returns the new
# buffers.
proc strip_balance_round {tag windows} {
  set slow_groups [lindex [dict get $windows slow] 2]
  set fast_groups [lindex [dict get $windows fast] 2]
  set gates [dict create]
  dict for {net group} $fast_groups {
    if {![dict exists $slow_groups $net]} {
      continue
    }
    set gate [lindex $group 3]
    if {$gate ne ""} {
      set old [list {} {}]
      if {[dict exists $gates $gate]} {
        set old [dict get $gates $gate]
      }
      dict set gates $gate [list [merge_group [lindex $old 0] $group] [merge_group [lindex $old 1] [dict get $slow_groups $net]]]
    }
  }
  set added {}
  set whole [dict create]
  dict for {gate pair} $gates {
    lassign $pair fast slow
    lassign [group_need $fast $slow $windows] need room
    if {$need >= $::strip_least_need && $room >= $::strip_buffer_slow_delay} {
      lappend added [add_strip_delay $tag gate $gate [lindex $fast 2] $need]
      dict set whole $gate 1
    }
  }
  dict for {net group} $fast_groups {
    if {![dict exists $slow_groups $net] || [dict exists $whole [lindex $group 3]]} {
      continue
    }
    lassign [group_need $group [dict get $slow_groups $net] $windows] need room
    if {$need < $::strip_least_need} {
      continue
    }
    if {$room < $::strip_buffer_slow_delay} {
      puts [format "%s: leaf net %s (%d registers) is %.1f ps over the late aim, but the early aim leaves %.1f ps" $tag $net [lindex $group 2] $need $room]
      continue
    }
    lappend added [add_strip_delay $tag net $net [lindex $group 2] $need]
  }
  return $added
}

# The window at both corners, as report lines, and the windows themselves.
proc read_strip_window {tag insertion lane_names} {
  set windows [dict create]
  set lines {}
  foreach scene {slow fast} {
    dict set windows $scene [strip_window $scene [dict get $insertion $scene] $lane_names]
    lassign [window_sides [dict get $windows $scene]] early late
    lappend lines [format "%s %s: lane port registers up to %.1f ps before the strip (aim %.0f: %s) and %.1f ps after it (aim %.0f: %s)" \
      $tag $scene $early $::strip_early_aim [budget_word $early $::strip_early_aim] $late $::strip_late_aim [budget_word $late $::strip_late_aim]]
    puts [lindex $lines end]
  }
  return [list $windows $lines]
}

proc lane_insertion {view_dir} {
  return [dict create slow [lane_view_insertion $view_dir SS] fast [lane_view_insertion $view_dir FF]]
}

# Up to the given number of rounds, while a leaf net needs a buffer. The
# caller gives the command that brings the wire values up to date after a
# round; with none, one round is run and the window is not read again.
proc balance_strip {tag view_dir lane_names rounds update} {
  set insertion [lane_insertion $view_dir]
  set added {}
  set lines {}
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [read_strip_window "$tag before round $round" $insertion $lane_names] windows read
    lappend lines {*}$read
    set new [strip_balance_round "$tag round $round" $windows]
    lappend added {*}$new
    if {[llength $new] == 0 || $update eq ""} {
      return [list $added $lines]
    }
    eval $update
  }
  lassign [read_strip_window "$tag after round $rounds" $insertion $lane_names] windows read
  lappend lines {*}$read
  return [list $added $lines]
}
