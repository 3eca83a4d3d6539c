source [file dirname [info script]]/setup.tcl

# NETLIST
read_physical_libraries $macro_lefs
read_libraries $macro_libs
read_verilog $build_dir/synth.v
link_design $design
check_withdrawn_masters
read_constraints $func_sdc

# OUTLINE
# The lanes set the height with the strip under them, and 5:1 then sets the
# width. The lane's own floorplan solved its outline with the same rules, so
# the east region comes out at its fixed part, or wider where the lane's
# height is set by its bank stack.
set lane_db [[ord::get_db] findMaster $lane_master]
set lane_width [microns [$lane_db getWidth]]
set lane_height [microns [$lane_db getHeight]]
set buffer_db [[ord::get_db] findMaster $buffer_master]
set buffer_width [microns [$buffer_db getWidth]]
set buffer_height [microns [$buffer_db getHeight]]

set plan [plan_top_outline $lane_width $lane_height]
foreach key {die_width die_height core_x0 core_y0 core_x1 core_y1 lane_x lane_y east_x0 east_width} {
  set $key [dict get $plan $key]
}
set strip_height [expr {$strip_rows * $row_height}]
set core_height [expr {$core_y1 - $core_y0}]
set east_fixed [east_fixed_width $buffer_width]
puts [format "floorplan: lane %.3f x %.3f um, strip %.2f um, core height %.3f um" $lane_width $lane_height $strip_height $core_height]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: lanes end at %.3f um, east region %.3f um wide (fixed part %.3f um), buffer channel %.3f um" \
  [expr {[lindex $lane_x 3] + $lane_width}] $east_width $east_fixed $buffer_channel]
if {$east_width < $east_fixed - 0.001} {
  fail [format "the lanes leave the east region %.3f um, under its fixed %.3f um: the lane's outline does not follow the plan" $east_width $east_fixed]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $track_script

# LANES
set lanes {}
foreach inst [find_macros $lane_master] {
  if {![regexp {u_lane([0-3])$} [$inst getName] -> index]} {
    fail "unexpected lane instance [$inst getName]"
  }
  dict set lanes $index $inst
}
if {[dict size $lanes] != 4} {
  fail "expected u_lane0 to u_lane3, found [dict keys $lanes]"
}
for {set lane 0} {$lane < 4} {incr lane} {
  fix_macro [dict get $lanes $lane] [lindex $lane_x $lane] $lane_y R0
}

# STAGING BUFFERS
# Load buffers stand in the west column mirrored, store buffers in the east
# column, so that every pin faces the transpose datapath in the channel
# between them. Buffer 0 (or low) of each pair is the lower one.
# The store column stands buffer_channel east of the load column, with the
# control column east of it. Store buffers at the far edge of an east region
# wider than its fixed part left the capture paths from the strip 115 ps
# short after repair on global routes.
set buffers {}
foreach inst [find_macros $buffer_master] {
  set name [$inst getName]
  if {![regexp {(ld|load|st|store)_?([0-9]|low|high)} $name -> kind index]} {
    fail "cannot tell the direction and index of staging buffer $name"
  }
  set kind [expr {$kind in {ld load} ? "load" : "store"}]
  set index [string map {low 0 high 1} $index]
  dict set buffers $kind$index $inst
}
foreach key {load0 load1 store0 store1} {
  if {![dict exists $buffers $key]} {
    fail "no staging buffer $key among [dict keys $buffers]"
  }
}
# The lowest read data pin stands 0.048 um above a buffer's lower edge, and
# the blockage of the buffer below counts as wide metal, so stacked buffers
# keep two M4 tracks apart.
set buffer_gap [expr {2 * $pin_grid}]
set stack_height [expr {2 * $buffer_height + $buffer_gap}]
set buffer_y [snap_down [expr {$core_y0 + ($core_height - $stack_height) / 2}] $pin_grid]
set upper_y [expr {$buffer_y + $buffer_height + $buffer_gap}]
set store_x [snap_down [expr {$east_x0 + $buffer_width + $buffer_channel}] $site_width]
fix_macro [dict get $buffers load0] $east_x0 $buffer_y MY
fix_macro [dict get $buffers load1] $east_x0 $upper_y MY
fix_macro [dict get $buffers store0] $store_x $buffer_y R0
fix_macro [dict get $buffers store1] $store_x $upper_y R0
puts [format "floorplan: buffers from y %.3f to %.3f um, %.2f um of logic below and %.2f um above" \
  $buffer_y [expr {$buffer_y + $stack_height}] [expr {$buffer_y - $core_y0}] [expr {$core_y1 - $buffer_y - $stack_height}]]

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# SCAN FLOPS
scan_swap_flops scan_en
connect_supplies
puts [format "floorplan: rows %.1f um2, cell area %.1f um2, utilization %.2f%%" \
  [row_area] [cell_area] [expr {100 * [cell_area] / [row_area]}]]

# STRIP COLUMNS
# The strip control registers and the capture register are fixed in the
# strip under their lane, each flop below the lane pin that it serves. Left
# free, the placer drew them toward the east region, the fill and lane rotate
# muxes followed, and the rows to the western lanes ran back 300 um. The
# shifter register is left free: it gathers in the middle of the strip, where
# neither rotate half reaches further than about half the outline.
set block [ord::get_db_block]
set lane_pins {}
foreach mterm [$lane_db getMTerms] {
  set box [$mterm getBBox]
  dict set lane_pins [$mterm getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set taps {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Flops sorted west to east are dealt out over the rows from top_row down,
# each placed under its pin or just east of its row's last flop, clear of
# the taps.
proc place_band {flops top_row rows} {
  global core_y0 row_height site_width taps
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set row_end {}
  set index 0
  foreach flop [lsort -real -index 0 $flops] {
    lassign $flop target inst
    set row [expr {$top_row - $index % $rows}]
    incr index
    set y [expr {round(($core_y0 + $row * $row_height) * $units)}]
    set width [[$inst getMaster] getWidth]
    set x [expr {round([snap_down [expr {$target - [microns $width] / 2}] $site_width] * $units)}]
    if {[dict exists $row_end $row]} {
      set x [expr {max($x, [dict get $row_end $row])}]
    }
    if {[dict exists $taps $y]} {
      foreach tap [lsort -integer -index 0 [dict get $taps $y]] {
        lassign $tap tap_x0 tap_x1
        if {$x < $tap_x1 && $x + $width > $tap_x0} {
          set x $tap_x1
        }
      }
    }
    dict set row_end $row [expr {$x + $width}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

set bands {}
foreach inst [$block getInsts] {
  if {[regexp {^(strip_\w+|u_transpose\.capture_data_q)\\?\[(\d+)\\?\]} [$inst getName] -> base bit]} {
    dict lappend bands $base [list $bit $inst]
  }
}

# A strip register is found by its name: strip_NAME serves the lane pin
# ctl_NAME, and one with no such pin is left to the placer.
set control_row [expr {$strip_rows - 1 - $pin_access_rows}]
set capture_row [expr {$control_row - $control_rows - $mux_rows}]
set fixed 0
set unmatched {}
for {set lane 0} {$lane < 4} {incr lane} {
  set origin [lindex $lane_x $lane]
  set control {}
  set captured {}
  dict for {base members} $bands {
    set share [expr {([tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]] + 1) / 4}]
    foreach member $members {
      lassign $member bit inst
      if {$bit / $share != $lane} {
        continue
      }
      set offset [expr {$bit % $share}]
      if {$base eq "u_transpose.capture_data_q"} {
        lappend captured [list [expr {$origin + [dict get $lane_pins "shf_in\[$offset\]"]}] $inst]
      } else {
        set pin [string map {strip_ ctl_} $base]
        set pin [expr {$share > 1 ? "$pin\[$offset\]" : $pin}]
        if {![dict exists $lane_pins $pin]} {
          dict set unmatched $base 1
          continue
        }
        lappend control [list [expr {$origin + [dict get $lane_pins $pin]}] $inst]
      }
    }
  }
  place_band $control $control_row $control_rows
  place_band $captured $capture_row $capture_rows
  incr fixed [expr {[llength $control] + [llength $captured]}]
}
puts "floorplan: $fixed strip registers fixed under their lanes"
if {[dict size $unmatched] > 0} {
  puts "floorplan: strip registers with no lane pin, left to the placer: [dict keys $unmatched]"
}

# POWER GRID AND FEED POINTS
source [file dirname [info script]]/grid.tcl

# CLOCK PIN
# clk comes in on the north edge above the channel nearest the middle of the
# lanes' clock pins and drops to the strip. The lanes add about 180 to 200
# ps behind their pins, so the tree has to reach them first, and the east
# region, which adds nothing, takes the longer branch. Above the channel that
# evened the branches to u_lane0 and the east region, the tree's estimate put
# the top's registers about 20 ps later.
set lane_clock_x [microns [[[$lane_db findMTerm clk] getBBox] xMin]]
set middle [expr {([lindex $lane_x 0] + [lindex $lane_x 3]) / 2 + $lane_clock_x}]
set clock_x 0
for {set channel 0} {$channel < 3} {incr channel} {
  set drop [expr {[lindex $lane_x $channel] + $lane_width + $lane_channel / 2}]
  if {abs($drop - $middle) < abs($clock_x - $middle)} {
    set clock_x $drop
  }
}
puts [format "floorplan: clk at x %.1f um" $clock_x]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x $die_height] -force_to_die_boundary

# PINS
# Issue, scalar and AXI4-Lite pins above the east region, load and store data
# below it, and each lane's pair of scan chains under that lane.
set north_pins [concat [ports_matching issue_*] [ports_matching scalar_*] [ports_matching axil_*] [ports_matching rst_n]]
set south_pins [concat [ports_matching ld_*] [ports_matching st_*]]
# The regions keep a track inside the east region's edges, since a pin
# placed on a region's end reaches half its width past it.
set east_pins_x0 [expr {$east_x0 + $pin_grid}]
set east_pins_x1 [expr {$core_x1 - $pin_grid}]
pin_region top $east_pins_x0 $east_pins_x1 $north_pins
pin_region bottom $east_pins_x0 $east_pins_x1 $south_pins
set scan_pins [ports_matching scan_en]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set lane [expr {$chain / 2}]
  set x0 [expr {[lindex $lane_x $lane] + $lane_width / 3}]
  pin_region bottom $x0 [expr {$x0 + $lane_width / 3}] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_region bottom [expr {[lindex $lane_x 0] + $lane_width / 3}] [expr {[lindex $lane_x 0] + 2 * $lane_width / 3}] [ports_matching scan_en]
set placed_pins [concat clk $north_pins $south_pins $scan_pins]
foreach name [ports_matching *] {
  if {$name ni $placed_pins} {
    fail "port $name has no place on the outline"
  }
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_spacing_tracks -min_distance_in_tracks

# SAVE
save_stage 2_floorplan
write_verilog $build_dir/2_floorplan.v
