# POWER GRID AND FEED POINTS OF THE TOP
# Sourced by the floorplan stage once the lanes and staging buffers are fixed.
# Uses: lane_master, buffer_master, lane_y, lane_height, core_y0, die_width,
# die_height, build_dir and the grid settings of setup.tcl.
#
# Power comes down from M8 and M9 straps through stacked vias to the lanes'
# M5 straps. The static drop analysis draws a hardened block's current from
# the middle of each of its supply straps, so one pair of M8 straps straddles
# the lanes' middle line, and under it each lane strap gets three stacks
# instead of one. Every stack keeps to four cut rows, which leaves M6 tracks
# to signals and keeps M6 within the deck's widest shape. Over the staging
# buffers, which draw most of the top's own current, the grid has straps on
# every layer from M5 to M9.

# M8 PITCH
# Pairs repeat every pitch from the one that straddles the middle line, so
# the gaps between pairs lie at odd multiples of half a pitch from it. A
# pitch of the lane height over an odd number puts the lanes' lower edge
# in the middle of a gap.
set pitch_count [expr {2 * round(($lane_height / $m8_nominal_pitch - 1) / 2) + 1}]
set m8_pitch [snap_down [expr {$lane_height / $pitch_count}] 0.002]

# M8 OFFSET
# The offset places the centre of the lowest strap above the core's lower
# edge, and the other net follows one width and one spacing higher. pdngen
# starts the pair with VSS here, so the pair straddles the middle line, VSS
# below and VDD above, when the lowest strap's centre is half a step below
# the line, counted in whole pitches.
set lane_middle [expr {$lane_y + $lane_height / 2}]
set pair_step [expr {$m8_width + $m8_spacing}]
set m8_offset [expr {fmod($lane_middle - $pair_step / 2 - $core_y0, $m8_pitch)}]
if {$m8_offset < $m8_width} {
  set m8_offset [expr {$m8_offset + $m8_pitch}]
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

define_pdn_grid -name buffers -macro -cells $buffer_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid buffers -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid buffers -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid buffers -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffers -layers {M7 M8}
pdngen
check_supplies

# M8 straps of a net, as a list of {y_min y_max} in um.
proc m8_straps {net} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
        lappend straps [list [microns [$wire yMin]] [microns [$wire yMax]]]
      }
    }
  }
  return [lsort -unique $straps]
}

# The middle pair must be there: one net's strap ending below the middle
# line and the other's starting above it, each within one spacing of it.
proc straddles {below above line spacing} {
  return [expr {[lindex $below 1] <= $line && [lindex $above 0] >= $line
    && $line - [lindex $below 1] <= $spacing && [lindex $above 0] - $line <= $spacing}]
}
set middle_pair 0
foreach vdd [m8_straps VDD] {
  foreach vss [m8_straps VSS] {
    if {[straddles $vdd $vss $lane_middle $m8_spacing] || [straddles $vss $vdd $lane_middle $m8_spacing]} {
      set middle_pair 1
    }
  }
}
if {!$middle_pair} {
  fail [format "no M8 pair straddles the lanes' middle line at %.3f um (VDD %s, VSS %s)" \
    $lane_middle [m8_straps VDD] [m8_straps VSS]]
}
# No M8 strap may lie near the lanes' lower edge: there pdngen stretches the
# strip's M5 straps up to a stack under it, right below the lanes' densest
# pins, whose wires then have to leave them on M6. With a strap across that
# edge the router left 29 violations between such wires that it could not
# mend.
set lane_edge $lane_y
foreach net {VDD VSS} {
  foreach strap [m8_straps $net] {
    lassign $strap y0 y1
    set distance [expr {$lane_edge < $y0 ? $y0 - $lane_edge : ($lane_edge > $y1 ? $lane_edge - $y1 : 0.0)}]
    if {$distance < $m8_edge_clearance} {
      fail [format "the %s M8 strap at %.3f to %.3f um lies %.3f um from the lanes' lower edge at %.3f um (at least %.1f)" \
        $net $y0 $y1 $distance $lane_edge $m8_edge_clearance]
    }
  }
}
puts [format "grid: M8 pitch %.3f um, offset %.3f um, pair around the lanes' middle line at %.3f um" $m8_pitch $m8_offset $lane_middle]

# STACKS UNDER THE MIDDLE PAIR
# A single stack under a strap may be no taller than 0.64 um, the deck's
# widest M6 across its direction (M6.W.2), which pdngen's stacks as wide as
# the strap broke, and so did the fill that it adds beside them. Under the
# middle pair each crossing of a lane strap therefore gets stacks_per_crossing
# stacks of four cut rows instead of one, stepped by stack_step from the
# strap's edge nearest the middle line, where the lane's current comes in.
# Their M7 to M8 via is a copy of pdngen's with the M8 enclosure of an
# ordinary cut, so that it stays inside the strap wherever it stands.
proc middle_via78 {template} {
  set block [ord::get_db_block]
  set name [string map {_1800_ _288_} [$template getName]]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [$template getViaParams]
  $params setYTopEnclosure [$params getXTopEnclosure]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}

proc spread_middle_stacks {straps line count step} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_master} {
      set box [$inst getBBox]
      lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # The vias of one stack share a place: gather them by net, x and y.
  set stacks [dict create]
  foreach {net strap} $straps {
    lassign $strap y0 y1
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
          # Only the stack from M5 to M8 moves, not the vias up to M9.
          if {[[[$box getBlockVia] getBottomLayer] getName] ni {M5 M6 M7}} {
            continue
          }
          lassign [$box getViaXY] x y
        } elseif {![$box isVia] && [$box getWireShapeType] eq "DRCFILL" && [[$box getTechLayer] getName] in {M6 M7}} {
          # pdngen's fill beside a stack moves with it.
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          continue
        }
        set micron_y [microns $y]
        if {$micron_y < $y0 || $micron_y > $y1} {
          continue
        }
        foreach lane $lanes {
          lassign $lane lx0 ly0 lx1 ly1
          if {$x >= $lx0 && $x <= $lx1 && $y >= $ly0 && $y <= $ly1} {
            dict lappend stacks [list $net $x $y $y0 $y1] [list $swire $box]
            break
          }
        }
      }
    }
  }
  dict for {place members} $stacks {
    lassign $place net x y y0 y1
    set below [expr {$y1 <= $line}]
    set half 0.0
    set vias {}
    set fills {}
    foreach member $members {
      lassign $member swire box
      if {![$box isVia]} {
        lappend fills [list $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $y}] [$box xMax] [expr {[$box yMax] - $y}]]
        odb::dbSBox_destroy $box
        continue
      }
      set via [$box getBlockVia]
      if {[string match via7_8_* [$via getName]]} {
        set via [middle_via78 $via]
      }
      lassign [via_height $via] low high
      set half [expr {max($half, -$low, $high)}]
      lappend vias [list $swire $via [$box getWireShapeType]]
      odb::dbSBox_destroy $box
    }
    if {[llength $vias] == 0} {
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      set offset [expr {$half + 0.03 + $k * $step}]
      set stack_y [expr {round((($below ? $y1 - $offset : $y0 + $offset)) * 1000)}]
      foreach entry $vias {
        lassign $entry swire via shape
        odb::dbSBox_create $swire $via $x $stack_y $shape
      }
      foreach fill $fills {
        lassign $fill swire layer fx0 fy0 fx1 fy1
        odb::dbSBox_create $swire $layer $fx0 [expr {$stack_y + $fy0}] $fx1 [expr {$stack_y + $fy1}] DRCFILL
      }
    }
  }
  return [dict size $stacks]
}

# Lowest and highest y of a via's shapes, in um.
proc via_height {via} {
  set y0 1e9
  set y1 -1e9
  foreach box [$via getBoxes] {
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
  }
  return [list $y0 $y1]
}

set middle_straps {}
foreach net {VDD VSS} {
  foreach strap [m8_straps $net] {
    lassign $strap y0 y1
    if {($y1 <= $lane_middle && $lane_middle - $y1 <= $m8_spacing) || ($y0 >= $lane_middle && $y0 - $lane_middle <= $m8_spacing)} {
      lappend middle_straps $net $strap
    }
  }
}
set spread [spread_middle_stacks $middle_straps $lane_middle $stacks_per_crossing $stack_step]
if {$spread == 0} {
  fail "no stack under the middle pair was found"
}
puts "grid: $spread stacks under the middle pair each made $stacks_per_crossing"

# FEED POINTS
# Each rail's bumps stand on a 50 um pitch, VDD from (25, 25) and VSS from
# (50, 25) um, which assumes a bump array aligned to this block. Every M9
# strap of the rail under a 16 um pad gets a feed point every 4 um.
set source_file [open $build_dir/power_sources.toml w]
puts $source_file "\[power\]"
foreach {net bump_x0} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
      }
    }
  }
  set points {}
  for {set bump_x $bump_x0} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y 25.0} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        if {abs($x - $bump_x) > $pad_size / 2} {
          continue
        }
        for {set y [expr {max($y0, $bump_y - $pad_size / 2)}]} {$y <= min($y1, $bump_y + $pad_size / 2)} {set y [expr {$y + $source_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    fail "no feed point for $net"
  }
  puts $source_file "sources.$net = \[[join $points {, }]\]"
  puts "grid: [llength $points] feed points for $net"
}
close $source_file
