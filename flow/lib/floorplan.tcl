proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Width and height of a macro as its LEF file gives them, for a macro that
# the level itself does not instantiate.
proc lef_macro_size {lef name} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp -indices "MACRO\\s+$name\\s" $text found]
      || ![regexp -start [lindex $found 1] {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height]} {
    fail "no size of $name in $lef"
  }
  return [list $width $height]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# MACROS BY QUERY
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Bank 2p holds bytes 0 to 7 of pair p and bank 2p+1 bytes 8 to 15, so
# u_banks.g_pair[1].u_bank_hi.u_ram is bank 3. A name without pair and half
# gives its index as the first number after "bank", or else its last number.
proc bank_index {inst} {
  set name [$inst getName]
  if {[regexp {pair[^0-9]*([0-9]+).*bank_(lo|hi)} $name -> pair half]} {
    return [expr {2 * $pair + ($half eq "hi")}]
  }
  if {[regexp {bank[^0-9/.]*([0-9]+)} $name -> index]} {
    return $index
  }
  if {[regexp {([0-9]+)[^0-9]*$} $name -> index]} {
    return $index
  }
  fail "no bank index in $name"
}

proc macros_by_index {master_name count} {
  set macros [find_macros $master_name]
  if {[llength $macros] != $count} {
    fail "expected $count instances of $master_name, found [llength $macros]"
  }
  set indexed {}
  foreach inst $macros {
    dict set indexed [bank_index $inst] $inst
  }
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $indexed $i]} {
      fail "no $master_name with index $i among [lmap m $macros {$m getName}]"
    }
  }
  return $indexed
}

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# AREA
# Standard-cell area as it will be once every DFFHQN has become its SDFH twin.
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

# PINS
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc pin_region {edge x0 x1 names} {
  if {[llength $names] == 0} {
    return
  }
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $x0 $x1] -pin_names $names
}
