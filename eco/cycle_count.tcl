source flow/vpu_top/setup.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/final.tcl

set start_db $::env(START_DB)
set plan_file $::env(ECO_PLAN)
set start_chain_file $::env(START_CHAINS)
set max_new_sinks 6                  ;# new clock sinks on one leaf net
set fill_margin 15.0                 ;# um around the new cells in which fill is lifted

# The functional constraints are the first mode by name, so that the shift
# mode can be added beside them for hold repair.
set ::clock_tree_built 1
set_mode func
open_stage $start_db $func_sdc $macro_libs
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# START
# Every instance and net of the start is recorded, so that the ECO can tell
# its own cells and the nets it touched.
set start_status [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
extract_parasitics -ext_model_file $rcx_rules -for_timing
set before [report_corner_timing 9_cycles_before]
set marks [net_marks]
global_route -start_incremental

# REGISTERS BY NAME
# Registers are found by their RTL name, less the suffix that synthesis gives
# and the escapes of the database.
proc register_key {name} {
  return [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {}]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

# An input port is joined after its port buffer, or after the hold buffer
# that stands in its place.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

set ties {}
proc resolve {ref} {
  lassign $ref kind name pin
  switch -- $kind {
    net {return [new_net $name]}
    port {return [port_net $name]}
    reg_out {return [[[register $name] findITerm $pin] getNet]}
    d_net {return [[[register $name] findITerm D] getNet]}
    tie {
      set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : $::tie_low}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_[llength $::ties]]
      set net [odb::dbNet_create $::block eco_tie_net_[llength $::ties]]
      [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
      lappend ::ties $tie
      return $net
    }
  }
  fail "reference $ref not understood"
}

# CELLS OF THE PLAN
# The plan (eco/patch_plan.py) lists the new registers, the cells of their
# cones and the cut-point logic, with each pin's net. The old next states are
# read from the D pins before any pin is rewired.
source $plan_file
set new_cells {}
set new_flops {}
foreach cell $plan_cells {
  lassign $cell name master kind connections
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    fail "no master $master for $name"
  }
  if {$kind eq "flop"} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [odb::dbInst_create $block $master_object $name]
  if {$inst eq "NULL"} {
    fail "could not create $name"
  }
  foreach {pin ref} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    $iterm connect [resolve $ref]
  }
  lappend new_cells $inst
  if {$kind eq "flop"} {
    lappend new_flops $inst
  }
}
foreach rewire $plan_rewires {
  lassign $rewire name net_name
  set iterm [[register $name] findITerm D]
  $iterm disconnect
  $iterm connect [new_net $net_name]
}
set new_cells [concat $new_cells $ties]
puts "eco: [llength $new_flops] registers and [expr {[llength $new_cells] - [llength $new_flops]}] other cells added, [llength $plan_rewires] D pins rewired"

# Every new net has one driver and at least one load.
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    fail "net $name has $drivers driver(s) and $loads load(s)"
  }
}

# PLACEMENT
# A new cell starts at the mean place of the start cells that it connects
# to, repeated through the new cells, and is then legalized into free sites
# with every start cell locked.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set axil_x 0
set axil_y 0
set axil_count 0
dict for {name inst} $registers {
  if {[string match u_axil.* $name]} {
    lassign [center $inst] x y
    set axil_x [expr {$axil_x + $x}]
    set axil_y [expr {$axil_y + $y}]
    incr axil_count
  }
}
set axil_place [list [expr {$axil_x / $axil_count}] [expr {$axil_y / $axil_count}]]
set target [dict create]
foreach inst $new_cells {
  dict set target [$inst getName] $axil_place
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $start_status [$other_inst getName]]} {
          if {[[$other_inst getMaster] getType] eq "BLOCK"} {
            continue
          }
          lassign [center $other_inst] x y
        } else {
          lassign [dict get $target [$other_inst getName]] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Fill near the targets is lifted for the legalizer, and put back where no
# new cell took its sites.
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
dict for {name place} $target {
  lassign $place x y
  set x_low [expr {min($x_low, $x)}]
  set y_low [expr {min($y_low, $y)}]
  set x_high [expr {max($x_high, $x)}]
  set y_high [expr {max($y_high, $y)}]
}
set margin [expr {int($fill_margin * $dbu)}]
set lift_box [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
set lifted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [lindex $lift_box 0] || [$box xMin] > [lindex $lift_box 2] ||
      [$box yMax] < [lindex $lift_box 1] || [$box yMin] > [lindex $lift_box 3]} {
    continue
  }
  lappend lifted [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax]]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $lifted] fill cells lifted"

foreach inst $new_cells {
  lassign [dict get $target [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
  $inst setPlacementStatus PLACED
}

proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name] && [dict get $::start_status $name] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}
lock_start_cells
detailed_placement
unlock_start_cells
check_placement

# Fill goes back only where no cell now stands.
proc cell_spans {} {
  set spans [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_masters || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}
proc put_back_fill {lifted} {
  set spans [cell_spans]
  set restored 0
  foreach entry $lifted {
    lassign $entry name master x y orient box_x box_y box_x_end
    set master_object [$::db findMaster $master]
    set free 1
    if {[dict exists $spans $box_y]} {
      foreach span [dict get $spans $box_y] {
        if {[lindex $span 0] < $box_x_end && [lindex $span 1] > $box_x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $::block $master_object $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  return $restored
}

# CLOCKS AND SCAN ENABLE
# A new register joins the leaf net of the nearest start register of its
# clock in the RTL, with a few new sinks a leaf at most, and the scan enable
# net of that register.
set added_sinks [dict create]
foreach entry $plan_clocks {
  lassign $entry name siblings
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  lassign [center $inst] x y
  set choices {}
  foreach sibling $siblings {
    set other [register $sibling]
    lassign [center $other] other_x other_y
    lappend choices [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  set chosen ""
  foreach choice [lsort -integer -index 0 $choices] {
    set other [lindex $choice 1]
    set clock_net [[$other findITerm CLK] getNet]
    set count [expr {[dict exists $added_sinks [$clock_net getName]] ? [dict get $added_sinks [$clock_net getName]] : 0}]
    if {$count < $max_new_sinks} {
      set chosen $other
      dict set added_sinks [$clock_net getName] [expr {$count + 1}]
      break
    }
  }
  if {$chosen eq ""} {
    fail "no leaf net with room for $name"
  }
  [$inst findITerm CLK] connect [[$chosen findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$chosen findITerm SE] getNet]
}
puts "eco: new sinks on [dict size $added_sinks] leaf nets"

# SCAN
# The new registers are appended to the chain whose last register lies
# nearest to them, taken a clock net at a time and by place within it, ahead
# of the chain's tail cell.
set chains {}
set channel [open $start_chain_file]
set chain_text [read $channel]
close $channel
set last_elements [dict create]
set chain_index -1
foreach line [split $chain_text \n] {
  if {[regexp {^chain ([0-9]+) } $line -> chain_index]} {
    continue
  }
  if {[regexp {^\s+[0-9]+ (\S+) [01] 1$} $line -> element]} {
    dict set last_elements $chain_index $element
  }
}
set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set flops_x [expr {$sum_x / [llength $new_flops]}]
set flops_y [expr {$sum_y / [llength $new_flops]}]
set best ""
dict for {index element} $last_elements {
  set inst [$block findInst $element]
  if {$inst eq "NULL"} {
    fail "chain $index ends on $element, which the database lacks"
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $index $inst]
  }
}
lassign $best distance chain last_flop
# The chain's tail cell is found by walking back from its scan_out port,
# through the port buffer, to the last register.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
# The walk stops at the first net with other loads, since a buffer there
# also serves the register's function.
set tail_in ""
for {set step 0} {$step < 8} {incr step} {
  set driver [net_driver $net]
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    fail "scan_out\[$chain\] does not lead back to [$last_flop getName]"
  }
  set tail_in [$driver findITerm A]
  set net [$tail_in getNet]
  if {[net_driver $net] eq $last_flop || [llength [$net getITerms]] > 2} {
    break
  }
}
if {[net_driver $net] ne $last_flop && [llength [$net getITerms]] <= 2} {
  fail "scan_out\[$chain\] does not lead back to [$last_flop getName]"
}
set tail [$tail_in getInst]
set link_net $net
puts "eco: appending to chain $chain after [$last_flop getName], ahead of [$tail getName]"

set by_clock [dict create]
foreach inst $new_flops {
  dict lappend by_clock [[[$inst findITerm CLK] getNet] getName] $inst
}
set groups {}
dict for {net members} $by_clock {
  lassign [center [lindex $members 0]] x
  lappend groups [list $x $members]
}
set order {}
lassign [center $last_flop] here_x here_y
foreach group [lsort -integer -index 0 $groups] {
  set members [lindex $group 1]
  while {[llength $members] > 0} {
    set nearest 0
    set nearest_distance -1
    for {set i 0} {$i < [llength $members]} {incr i} {
      lassign [center [lindex $members $i]] x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
    }
    set inst [lindex $members $nearest]
    set members [lreplace $members $nearest $nearest]
    lappend order $inst
    lassign [center $inst] here_x here_y
  }
}
$tail_in disconnect
foreach inst $order {
  [$inst findITerm SI] connect $link_net
  set link_net [[$inst findITerm QN] getNet]
}
$tail_in connect $link_net
if {[llength $order] % 2} {
  fail "an odd number of new registers would invert chain $chain"
}

# CHAIN TABLE
# The start's table with the chain's new length and elements. A register
# inverts what follows it, and a lane's chain does not.
set lines {}
set in_chain 0
foreach line [split [string trimright $chain_text \n] \n] {
  if {[regexp {^chain ([0-9]+) (\S+) (\S+) length ([0-9]+) tail (\S+)$} $line -> index in out chain_length tail_master]} {
    set in_chain [expr {$index == $chain}]
    if {$in_chain} {
      set position $chain_length
      set line "chain $index $in $out length [expr {$chain_length + [llength $order]}] tail $tail_master"
    }
  }
  lappend lines $line
  if {$in_chain && [regexp {^\s+[0-9]+ \S+ ([01]) ([0-9]+)$} $line -> flag element_length]} {
    set inverted [expr {($flag + ($element_length == 1 ? 1 : 0)) % 2}]
    set insert_at [llength $lines]
  }
}
set appended {}
foreach inst $order {
  lappend appended "  $position [$inst getName] $inverted 1"
  incr position
  set inverted [expr {1 - $inverted}]
}
set lines [linsert $lines $insert_at {*}$appended]
set channel [open $build_dir/scan_chains.txt w]
puts $channel [join $lines \n]
close $channel

# GLOBAL ROUTE
# The changed nets lose their wires and are routed again with the new ones.
# Timing is judged here, on the global routes, before any repair.
set changed [changed_nets $marks]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
set global [report_corner_timing 9_cycles_global]

# REPAIR
# Only new cells and the nets that the ECO changed may be repaired: every
# other start cell and net is left as it is.
set marks [net_marks]
global_route -start_incremental
set touched [dict create]
foreach net $changed {
  dict set touched [$net getName] 1
}
proc hold_start {value} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [signal_nets] {
    if {[dict exists $::start_nets [$net getName]] && ![dict exists $::touched [$net getName]]} {
      $net setDoNotTouch $value
    }
  }
}
# The repair legalizes the cells it adds as it goes, so the start cells are
# locked from here on as well.
hold_start 1
lock_start_cells
set held_ports [get_ports scan_en]
unset_case_analysis $held_ports
repair_design
set_case_analysis 0 $held_ports
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Shift mode times the AXI inputs against the mean clock arrival, not the
# later arrival of axi_clk, so paths from those ports into new AXI-domain
# registers have less hold slack there than in the functional mode. Their
# hold is repaired again with the shift mode's constraints at the fast corner.
read_sdc -mode shift constraints/vpu_top_shift.sdc
define_scene shift_fast -mode shift -liberty [concat $corner_libs(fast) [dict get $macro_libs fast]]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
hold_start 0
set resized_start {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized_start "$name [dict get $start_masters $name] [[$inst getMaster] getName]"
  }
}
if {[llength $resized_start] > 0} {
  fail "the repair resized [llength $resized_start] start cell(s): [lrange $resized_start 0 9]"
}
detailed_placement
unlock_start_cells
check_placement
set repaired [changed_nets $marks]
foreach net $repaired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# No start cell may have moved.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  fail "[llength $moved] start cell(s) moved: [lrange $moved 0 9]"
}

# FILL
set restored [put_back_fill $lifted]
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose -report_file_name $report_dir/9_cycles_placement.rpt
check_supplies
puts "eco: $restored of [llength $lifted] lifted fill cells put back"

# DETAILED ROUTE
route_in_detail 9_cycles [layer_range $signal_layers]
global_connect
check_supplies

# SAVE
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
write_def $build_dir/9_cycles.def
write_verilog -remove_cells [physical_cells] $build_dir/9_cycles.v
write_final_gds 9_cycles $lefs [list $lane_master $lane_dir/6_final.gds]
write_db $build_dir/9_cycles.odb

# TIMING AFTER
extract_parasitics -ext_model_file $rcx_rules -for_timing
set after [report_corner_timing 9_cycles]
unset_case_analysis $held_ports
with_output_to_variable slew_text {report_check_types -max_slew -max_capacitance -violators}
set_case_analysis 0 $held_ports
set slew_after [regexp -all -line {\(VIOLATED\)} $slew_text]

# SUMMARY
set counts [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    set kind fill
  } elseif {[string match eco_cone_* [$inst getName]]} {
    set kind cone
  } elseif {[string match eco_cut_* [$inst getName]]} {
    set kind cut_point
  } elseif {[string match eco_tie_* [$inst getName]]} {
    set kind tie
  } elseif {[string match SDFH* $master]} {
    set kind register
  } else {
    set kind repair
  }
  dict incr counts $kind
}
set summary [open $report_dir/9_cycles_summary.rpt w]
dict for {kind count} $counts {
  puts $summary "added_$kind $count"
}
puts $summary "fill_lifted [llength $lifted]"
puts $summary "fill_put_back $restored"
puts $summary "chain $chain appended [llength $order]"
puts $summary "leaf_nets_with_new_sinks [dict size $added_sinks]"
puts $summary "changed_nets [llength $changed]"
puts $summary "slew_or_load_violations_after $slew_after"
puts $summary [join $before \n]
puts $summary [join $global \n]
puts $summary [join $after \n]
close $summary
puts "eco: [join [dict values [dict map {kind count} $counts {list $kind $count}]] {, }]"
