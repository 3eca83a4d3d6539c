# SCAN FLOP SWAP
# Every DFFHQNxN becomes SDFHxN of the same drive and flavour. Both have only
# QN, so D and QN keep their nets and the function is unchanged. Instances
# are rebuilt because the masters have different pin counts.
proc scan_swap_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      fail "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
  }
  puts "scan: [llength $flops] flops swapped to SDFH"
  return [llength $flops]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER BY LOCATION
# Flops are cut into bands of the given sizes from west to east. Each band is
# walked north on its western half and south on its eastern half, so that
# both ends of a chain lie near the south edge, where the scan pins are.
# Within the walk, flops on one clock net stay together.
proc scan_bands_by_location {flops sizes} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set bands {}
  set first 0
  foreach size $sizes {
    set band [lrange $keyed $first [expr {$first + $size - 1}]]
    incr first $size
    set half [expr {[llength $band] / 2}]
    set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set walk {}
    foreach entry [concat $up $down] {
      lappend walk [lindex $entry 2]
    }
    lappend bands [scan_group_by_clock $walk]
  }
  return $bands
}

# Shift paths between flops on different clock gates cross the skew between
# gated branches, and hold repair then pads them: about 9,000 of the top's
# 10,904 hold buffers of release 1.1 sat on SI pins of gated transpose and
# shifter flops. A band therefore takes each clock net's flops in one run, in
# the order of their walk, the nets in the order that the walk meets them.
proc scan_group_by_clock {walk} {
  set groups [dict create]
  foreach inst $walk {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend groups $key $inst
  }
  set ordered {}
  dict for {key members} $groups {
    lappend ordered {*}$members
  }
  return $ordered
}

proc equal_sizes {total count} {
  set sizes {}
  for {set i 0} {$i < $count} {incr i} {
    lappend sizes [expr {($total * ($i + 1)) / $count - ($total * $i) / $count}]
  }
  return $sizes
}

# STITCH
# A link is {in_iterm out_iterm inverts length name}. SI takes the previous
# QN, so each flop inverts. A chain that inverts an odd number of times ends
# in an inverter, else in a buffer, so every scan_out is its scan_in delayed
# by the chain length. The tail cell also keeps the port off the last
# flop's functional net.
proc scan_connect_chain {index in_port out_port links report} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set inversions 0
  set position 0
  set lines {}
  foreach link $links {
    lassign $link in_iterm out_iterm inverts length name
    set old_net [$in_iterm getNet]
    if {$old_net ne "NULL"} {
      $in_iterm disconnect
      scan_remove_ties $old_net
    }
    $in_iterm connect $net
    lappend lines "  $position $name [expr {$inversions % 2}] $length"
    incr position $length
    incr inversions $inverts
    set net [$out_iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${index}_$position]
      $out_iterm connect $net
    }
  }

  set bterm [$block findBTerm $out_port]
  set old_net [$bterm getNet]
  $bterm disconnect
  scan_remove_ties $old_net
  set port_net [odb::dbNet_create $block scan_chain_${index}_out]
  $bterm connect $port_net
  set tail_master [expr {$inversions % 2 ? $::scan_end_inverter : $::scan_end_buffer}]
  set tail [odb::dbInst_create $block [[ord::get_db] findMaster $tail_master] scan_chain_${index}_tail]
  [$tail findITerm A] connect $net
  [$tail findITerm Y] connect $port_net
  puts $report "chain $index $in_port $out_port length $position tail $tail_master"
  puts $report [join $lines \n]
  return $position
}

# A tie cell whose net has lost every load to the chains is removed with it.
proc scan_remove_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc flop_link {inst} {
  return [list [$inst findITerm SI] [$inst findITerm QN] 1 1 [$inst getName]]
}

proc segment_link {inst in_pin out_pin length} {
  return [list [$inst findITerm $in_pin] [$inst findITerm $out_pin] 0 $length "[$inst getName]/$in_pin"]
}

# CHAIN FILE
# Returns {index length} pairs from a scan_chains.txt written by the stitch.
proc read_chain_lengths {path} {
  if {![file exists $path]} {
    fail "scan chain file $path not found"
  }
  set lengths {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain ([0-9]+) \S+ \S+ length ([0-9]+)} $line -> index length]} {
      lappend lengths $index $length
    }
  }
  close $channel
  return $lengths
}
