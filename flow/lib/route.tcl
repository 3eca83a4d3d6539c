# LAYERS
proc layer_range {range} {
  if {![regexp {^(\w+)-(\w+)$} $range -> bottom top]} {
    fail "layer range $range is not BOTTOM-TOP"
  }
  return [list $bottom $top]
}

# TIMING BY CORNER
# Setup and hold are read at each corner on its own, as sign-off reads them.
proc report_corner_timing {tag} {
  set report $::report_dir/${tag}_corners.rpt
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s %s: wns %s tns %s hold %s" $tag $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  foreach corner {slow fast} {
    tee -file $report -append -quiet "report_checks -path_delay max -scenes $corner -group_count 5 -fields {slew cap fanout} -digits 1"
    tee -file $report -append -quiet "report_checks -path_delay min -scenes $corner -group_count 5 -digits 1"
  }
  puts [join $lines \n]
  return $lines
}

# FILL
# SLVT cells sit on their own implant, so a gap takes fill of the flavour
# beside it and both flavours are offered.
set fill_masters [concat $fill_cells [string map {_75t_L _75t_SL} $fill_cells]]

# GLOBAL ROUTE
# A few tracks of overflow in a hot spot are left to the detailed router,
# whose violation count decides the stage. More than max_overflow stops it
# here, since the detailed router would spend most of an hour turning that
# into violations.
set max_overflow 50

proc route_globally {tag args} {
  set report $::report_dir/${tag}_global.rpt
  tee -file $report "global_route -allow_congestion -congestion_report_file $::report_dir/${tag}_congestion.rpt -verbose $args"
  set overflow 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  close $channel
  if {$overflow > $::max_overflow} {
    fail "global route left an overflow of $overflow tracks, see $::report_dir/${tag}_congestion.rpt"
  }
  if {$overflow > 0} {
    puts "$tag: global route overflow of $overflow track(s), left to the detailed router"
  }
  return $overflow
}

# DETAILED ROUTE
# The router's result depends on its thread count, so that is held fixed.
# The violations left are counted from the router's own report. Any
# violation stops the stage after the database is kept for inspection
# under a name that the next stage does not read.
set route_threads 4

proc route_in_detail {tag layers args} {
  lassign $layers bottom top
  set_thread_count $::route_threads
  set report $::report_dir/${tag}_drc.rpt
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 {*}$args
  set violations [router_violations $report]
  if {$violations > 0} {
    write_db $::build_dir/${tag}_violations.odb
    fail "the router left $violations violation(s), see $report"
  }
  return $violations
}

proc router_violations {report} {
  if {![file exists $report]} {
    fail "the router wrote no report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# WIRE LENGTH
proc routed_wire_length {tag} {
  set report $::report_dir/${tag}_wire_length.rpt
  tee -file $report -quiet "report_wire_length -summary -detailed_route"
  set length 0
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [$wire getLength]}]
    }
  }
  return [microns $length]
}

# ECO BOOKKEEPING
# A net's mark lists each pin with its cell's master and place, so a net
# whose cells were added, resized, moved or removed gets a new mark.
proc pin_mark {iterm} {
  set inst [$iterm getInst]
  return [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc net_mark {net} {
  return [lsort [lmap iterm [$net getITerms] {pin_mark $iterm}]]
}

proc signal_nets {} {
  return [lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net
  }]
}

proc net_marks {} {
  set marks {}
  foreach net [signal_nets] {
    dict set marks [$net getName] [net_mark $net]
  }
  return $marks
}

proc changed_nets {marks} {
  set changed {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $marks $name] || [net_mark $net] ne [dict get $marks $name]} {
      lappend changed $net
    }
  }
  return $changed
}

# Only cells that the repair added, resized or moved may move again, so
# every other placed cell is locked while the rows are legalized.
proc place_changed_cells {marks} {
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set kept 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![dict exists $marks [$net getName]] || [pin_mark $iterm] ni [dict get $marks [$net getName]]} {
        set kept 0
        break
      }
    }
    if {$kept} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Parasitics from sign-off's own extraction where a run left them, so that
# the repair sees the slack that sign-off reported.
proc read_signoff_parasitics {folder} {
  set found 0
  foreach {corner name} {slow SS fast FF} {
    set spef $folder/parasitics/$name.spef
    if {[file exists $spef]} {
      read_spef -corner $corner $spef
      incr found
    }
  }
  return [expr {$found == 2}]
}
