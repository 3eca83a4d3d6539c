source flow/$::env(DESIGN)/setup.tcl

# TARGETS
set target_utilization 52.0          ;# percent, lane, on the scan netlist
set utilization_tolerance 1.0        ;# percentage points
set target_aspect 5.0                ;# top outline, width over height
set aspect_tolerance 0.02
set max_channel 12.0                 ;# um between partitions
set chain_tolerance 0.01             ;# longest over shortest chain, less 1
array set top_layer {vpu_lane M5 vpu_top M7}
array set supply_layer {vpu_lane M5 vpu_top M9}
array set chain_count {vpu_lane 4 vpu_top 8}

set misses 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# An ECO's database is checked with its own chain table. Its appended
# registers lengthen one chain, and balance is judged without them.
set checked_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/3_place.odb"}]
set chain_table [expr {[info exists ::env(FLOORPLAN_CHAINS)] ? $::env(FLOORPLAN_CHAINS) : "$build_dir/scan_chains.txt"}]
set appended [expr {[info exists ::env(FLOORPLAN_APPENDED)] ? $::env(FLOORPLAN_APPENDED) : 0}]
foreach path [list $checked_db $build_dir/2_floorplan.v $chain_table] {
  if {![file exists $path]} {
    puts "FAIL inputs: $path not found"
    exit 1
  }
}
read_db $checked_db
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set eps 0.002

# FLOW SETTINGS
verdict settings:layers [string match *-$top_layer($design) $signal_layers] "signal layers $signal_layers"
verdict settings:chains [expr {$scan_chain_count == $chain_count($design)}] "$scan_chain_count chains"
if {$design eq "vpu_lane"} {
  verdict settings:utilization [expr {abs(100 * $utilization - $target_utilization) < 1e-6}] "utilization $utilization"
} else {
  verdict settings:aspect [expr {$aspect == $target_aspect}] "aspect $aspect"
  verdict settings:channel [expr {$lane_channel <= $max_channel}] "lane channel $lane_channel um"
}

# UTILIZATION
# Standard-cell area of the scan-swapped netlist that the floorplan wrote,
# over the rows, which are the core less the macros and their halos.
set channel [open $build_dir/2_floorplan.v]
set netlist_area 0.0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s+\(} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master ne "NULL" && [$master getType] eq "CORE"} {
      set netlist_area [expr {$netlist_area + [master_area $master]}]
    }
  }
}
close $channel
set measured [expr {100 * $netlist_area / [row_area]}]
if {$design eq "vpu_lane"} {
  verdict utilization [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (%.1f um2 over %.1f um2 of rows)" $measured $netlist_area [row_area]]

  # OUTLINE
  # The outline that the shared plan gives for this netlist, which the top
  # then closes at 5:1 with its fixed east region.
  set banks [macros_by_index $bank_master 4]
  set bank_db [[dict get $banks 0] getMaster]
  set buffer_width [lindex [lef_macro_size $kit_dir/lef/$buffer_master.lef $buffer_master] 0]
  set plan [plan_lane_outline $netlist_area [microns [$bank_db getWidth]] [microns [$bank_db getHeight]] $buffer_width]
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  verdict outline [expr {abs($width - [dict get $plan die_width]) <= $site_width + $eps && abs($height - [dict get $plan die_height]) < $eps}] \
    [format "%.3f x %.3f um, planned %.3f x %.3f um for the netlist" $width $height [dict get $plan die_width] [dict get $plan die_height]]
} else {
  puts [format "INFO utilization %.2f%% of the top's rows" $measured]
  set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  verdict aspect [expr {abs($ratio - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "%.3f x %.3f um, %.3f:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]
}

# MACROS
proc placed_as {inst orientation} {
  return [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}

set keepouts {}
if {$design eq "vpu_lane"} {
  set banks [macros_by_index $bank_master 4]
  foreach index {0 1 2 3} {
    set inst [dict get $banks $index]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set side [expr {$index < 2 ? "MY" : "R0"}]
    set edge_ok [expr {$index < 2 ? abs($x0 - $core_x0) < $eps : abs($x1 - $core_x1) < $eps}]
    verdict macro:bank$index [expr {[placed_as $inst $side] && $edge_ok}] \
      "[$inst getOrient] at ($x0, $y0), [$inst getPlacementStatus]"
    lappend keepouts [list $x0 $y0 $x1 $y1 $bank_halo_x $bank_halo_y [$inst getName]]
  }
  # Stacked banks stand two M4 tracks apart, to keep the upper bank's first pin
  # clear of the lower bank's blockage.
  set stack_gap 0.096
  foreach {lower upper} {0 1 2 3} {
    set below [box_um [[dict get $banks $lower] getBBox]]
    set above [box_um [[dict get $banks $upper] getBBox]]
    set gap [expr {[lindex $above 1] - [lindex $below 3]}]
    set north_gap [expr {$core_y1 - [lindex $above 3]}]
    verdict macro:stack$lower$upper [expr {abs($gap - $stack_gap) < $eps && $north_gap > -$eps && $north_gap < $pin_grid}] \
      [format "bank %d on bank %d, %.3f um apart, %.3f um under the north edge" $upper $lower $gap $north_gap]
  }
  set reserves 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $reserve_density} {
      incr reserves
    }
  }
  verdict keepout:reserve [expr {$reserves == 2}] "$reserves hold buffer reserves at $reserve_density% or less"
} else {
  set lane_boxes {}
  for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL"} {
      verdict macro:u_lane$index 0 "missing"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend lane_boxes [list $x0 $y0 $x1 $y1]
    verdict macro:u_lane$index [expr {[placed_as $inst R0] && abs($y1 - $core_y1) < $eps}] \
      "[$inst getOrient] at ($x0, $y0), top edge [expr {$y1 - $core_y1}] from the core's"
    lappend keepouts [list $x0 $y0 $x1 $y1 $macro_halo_x $macro_halo_y [$inst getName]]
  }
  verdict macro:west_edge [expr {abs([lindex $lane_boxes 0 0] - $core_x0) < $eps}] "u_lane0 at x [lindex $lane_boxes 0 0]"
  set load_x0 {}
  set store_x0 {}
  foreach inst [find_macros $buffer_master] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[regexp {(ld|load)} [$inst getName]]} {
      verdict macro:[$inst getName] [placed_as $inst MY] "[$inst getOrient] at ($x0, $y0)"
      lappend load_x0 $x0
    } else {
      verdict macro:[$inst getName] [placed_as $inst R0] "[$inst getOrient] at ($x0, $y0)"
      lappend store_x0 $x0
    }
    lappend keepouts [list $x0 $y0 $x1 $y1 $macro_halo_x $macro_halo_y [$inst getName]]
  }
  verdict macro:columns [expr {[llength $load_x0] == 2 && [llength $store_x0] == 2 && [lindex $load_x0 0] == [lindex $load_x0 1] \
    && [lindex $store_x0 0] == [lindex $store_x0 1] && [lindex $load_x0 0] < [lindex $store_x0 0]}] "load column west of store column"
  set east_x0 [lindex [lsort -real $load_x0] 0]
  set east_fixed [east_fixed_width [microns [[[lindex [find_macros $buffer_master] 0] getMaster] getWidth]]]
  verdict east_region [expr {$core_x1 - $east_x0 >= $east_fixed - $eps}] \
    [format "%.3f um from the load column to the core's east edge, fixed part %.3f um" [expr {$core_x1 - $east_x0}] $east_fixed]
  set edges [concat [lmap box $lane_boxes {list [lindex $box 0] [lindex $box 2]}] [list [list $east_x0 $east_x0]]]
  for {set index 0} {$index < 4} {incr index} {
    set gap [expr {[lindex $edges [expr {$index + 1}] 0] - [lindex $edges $index 1]}]
    verdict channel:$index [expr {$gap >= 0 && $gap <= $max_channel + $eps}] [format "%.3f um" $gap]
  }
}

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 hx hy name
    if {$x0 < $kx1 + $hx - $eps && $x1 > $kx0 - $hx + $eps && $y0 < $ky1 + $hy - $eps && $y1 > $ky0 - $hy + $eps} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] inside the halo of $name"
      }
    }
  }
}
verdict keepout:halos [expr {$intruders == 0}] "$intruders cells inside macro halos"

# PINS
proc pin_boxes {name} {
  set boxes {}
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [concat [box_um $box] [[$box getTechLayer] getName]]
    }
  }
  return $boxes
}

proc pins_on {names edge x0 x1} {
  set wrong {}
  foreach name $names {
    set boxes [pin_boxes $name]
    if {[llength $boxes] == 0} {
      lappend wrong $name
      continue
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1 layer
      set on_edge [expr {$edge eq "bottom" ? abs($by0 - $::die_y0) < $::eps : abs($by1 - $::die_y1) < $::eps}]
      if {!$on_edge || $bx0 < $x0 - $::eps || $bx1 > $x1 + $::eps || [layer_level $layer] > [layer_level $::top_layer($::design)]} {
        lappend wrong $name
      }
    }
  }
  return $wrong
}

if {$design eq "vpu_lane"} {
  set wrong [pins_on [ports_matching *] bottom $die_x0 $die_x1]
  verdict pins:south [expr {[llength $wrong] == 0}] "[llength [ports_matching *]] signal pins, off the south edge: [lrange $wrong 0 4]"
} else {
  set north [concat [ports_matching issue_*] [ports_matching scalar_*] [ports_matching axil_*] rst_n]
  set south [concat [ports_matching ld_*] [ports_matching st_*]]
  set scan [ports_matching scan_*]
  set wrong [pins_on $north top $east_x0 $die_x1]
  verdict pins:north [expr {[llength $wrong] == 0}] "[llength $north] issue, scalar and AXI4-Lite pins, misplaced: [lrange $wrong 0 4]"
  set wrong [pins_on $south bottom $east_x0 $die_x1]
  verdict pins:south [expr {[llength $wrong] == 0}] "[llength $south] load and store pins, misplaced: [lrange $wrong 0 4]"
  set wrong [pins_on $scan bottom $die_x0 $die_x1]
  verdict pins:scan [expr {[llength $wrong] == 0}] "[llength $scan] scan pins, misplaced: [lrange $wrong 0 4]"
  lassign [lindex [pin_boxes clk] 0] cx0 cy0 cx1 cy1
  set above_channel 0
  foreach edge_pair [lrange $edges 0 end-1] next [lrange $edges 1 end] {
    if {$cx0 >= [lindex $edge_pair 1] && $cx1 <= [lindex $next 0]} {
      set above_channel 1
    }
  }
  verdict pins:clk [expr {$above_channel && abs($cy1 - $die_y1) < $eps}] "clk at x $cx0 on the north edge over a channel"
}

# ROUTING LAYERS
set max_level [$block getMaxRoutingLayer]
verdict layers:routing [expr {$max_level > 0 && $max_level <= [layer_level $top_layer($design)]}] "highest routing level $max_level"
set supply_wrong 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer($design)} {
          incr supply_wrong
        }
      }
    }
  }
}
verdict layers:supply_pins [expr {$supply_wrong == 0}] "$supply_wrong supply pin shapes off $supply_layer($design)"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [layer_level [[$wire getTechLayer] getName]] > [layer_level $supply_layer($design)]} {
        incr high_shapes
      }
    }
  }
}
verdict layers:grid [expr {$high_shapes == 0}] "$high_shapes grid shapes above $supply_layer($design)"

# SOURCES THROUGH BUFFERS
# Repair puts buffers and inverters on chain links and on the enable tree, so
# a pin's source is found by walking back through them. Returns the port
# name or the driving instance and pin, and the inversions on the way.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # Repair may size a chain's tail inverter into a clock inverter.
    if {[regexp {^(BUF|INV|HB|CKINV)} $master kind]} {
      if {$kind in {INV CKINV}} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin "[$inst getName] [[$driver getMTerm] getName]" $inversions]
  }
  return [list none "" $inversions]
}

# SCAN CHAINS
# Every chain element (a scan flop, or a lane chain at the top) names its
# source. Chains are then walked from each scan_in port to its scan_out port.
set lane_lengths {}
if {$design eq "vpu_top"} {
  set lane_lengths [read_chain_lengths $lane_chain_file]
}
set next [dict create]
set forks 0
set elements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend elements [list "[$inst getName] QN" [$inst findITerm SI] 1 1]
  } elseif {[$master isBlock] && $design eq "vpu_top" && [$master getName] eq $lane_master} {
    dict for {index length} $lane_lengths {
      lappend elements [list "[$inst getName] scan_out\[$index\]" [$inst findITerm "scan_in\[$index\]"] 0 $length]
    }
  }
}
foreach element $elements {
  lassign $element key in_iterm inverts length
  lassign [source_of [$in_iterm getNet]] kind from inversions
  set from_key [expr {$kind eq "port" ? "port $from" : $from}]
  if {[dict exists $next $from_key]} {
    incr forks
  }
  dict set next $from_key [list $key [expr {$inversions + $inverts}] $length]
}
set tails [dict create]
for {set chain 0} {$chain < $chain_count($design)} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm ne "NULL"} {
    lassign [source_of [$bterm getNet]] kind from inversions
    dict set tails $from [list $chain $inversions]
  }
}
verdict chain:forks [expr {$forks == 0}] "$forks sources feed more than one chain element"

set lengths {}
set chained 0
set ends_ok 1
for {set chain 0} {$chain < $chain_count($design)} {incr chain} {
  set key "port scan_in\[$chain\]"
  set length 0
  set count 0
  set inversions 0
  set first ""
  set result "no element"
  while {[dict exists $next $key] && $count <= [llength $elements]} {
    lassign [dict get $next $key] key step_inversions step_length
    incr inversions $step_inversions
    incr length $step_length
    incr count
    if {$first eq ""} {
      set first $key
    }
    if {[dict exists $tails $key]} {
      lassign [dict get $tails $key] out_chain out_inversions
      incr inversions $out_inversions
      set result [expr {$out_chain == $chain ? "ok" : "ends on scan_out\[$out_chain\]"}]
      break
    }
    set result "stops after [lindex $key 0]"
  }
  # At the top, chain c enters lane c/2 at the lane's chain 2(c%2), as the
  # RTL wires it; every chain ends on a scan flop.
  if {$design eq "vpu_top"} {
    set entry "u_lane[expr {$chain / 2}] scan_out\[[expr {2 * ($chain % 2)}]\]"
    if {$first ne $entry} {
      set ends_ok 0
    }
  } elseif {[string match "*scan_out*" [lindex $first 1]]} {
    set ends_ok 0
  }
  if {[string match "*scan_out*" [lindex $key 1]]} {
    set ends_ok 0
  }
  verdict chain:$chain [expr {$result eq "ok" && $inversions % 2 == 0}] \
    "$length flops in $count elements, $result, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
  lappend lengths $length
  incr chained $count
}
verdict chain:ends $ends_ok [expr {$design eq "vpu_top" ? "every chain enters its lane as the RTL wires it and ends on a scan flop" : "every chain starts and ends on a scan flop"}]
set flops [llength [scan_flops]]
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
set expected [expr {$flops + ($design eq "vpu_top" ? 4 * [dict size $lane_lengths] : 0)}]
verdict chain:coverage [expr {$chained == $expected && $plain == 0}] "$chained of $expected elements on chains, $plain flops without scan"
set table_lengths [dict values [read_chain_lengths $chain_table]]
verdict chain:table [expr {$table_lengths eq $lengths}] "walked lengths $lengths, table [file tail $chain_table] $table_lengths"
set longest [expr {[tcl::mathfunc::max {*}$lengths] - $appended}]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict chain:balance [expr {$shortest > 0 && double($longest) / $shortest - 1 <= $chain_tolerance}] \
  "lengths $shortest to [tcl::mathfunc::max {*}$lengths][expr {$appended ? ", $appended of them appended by the ECO" : ""}]"

# SCAN ENABLE
# Every test enable (flops, clock gates, lanes) comes from scan_en through
# buffers, with an even number of inversions.
set wrong 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
    set iterm [$inst findITerm SE]
  } elseif {[$master isBlock] && [$master getName] eq [expr {$design eq "vpu_top" ? $lane_master : ""}]} {
    set iterm [$inst findITerm scan_en]
  } else {
    continue
  }
  incr count
  lassign [source_of [$iterm getNet]] kind from inversions
  if {$kind ne "port" || $from ne "scan_en" || $inversions % 2} {
    incr wrong
    if {$wrong <= 5} {
      puts "  [$inst getName] test enable comes from $kind $from"
    }
  }
}
verdict scan_enable [expr {$count > 0 && $wrong == 0}] "$count test enables, $wrong not driven from scan_en"

puts [expr {$misses == 0 ? "check_floorplan $design: PASS" : "check_floorplan $design: FAIL ($misses)"}]
exit [expr {$misses == 0 ? 0 : 1}]
