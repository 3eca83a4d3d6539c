# OUTLINE RULES
# Both levels size their outlines from these, so that the lane's height is
# the top's core height less the strip and the top closes 5:1.
set aspect 5.0                       ;# top die, width over height
set utilization 0.52                 ;# lane, scan netlist over its rows
set core_margin_x 0.216
set core_margin_y 0.270
set lane_grid 0.432                  ;# lane origins on the M3, M5 and site grids
set pin_grid 0.048                   ;# M4 track pitch, which the macro pins sit on
set lane_channel 10.0                ;# between lanes and east of u_lane3

# The strip is sized for routing, not for its cells. Beside the rotated row
# and its byte enables (576 wires), the capture and fill rows, the control
# words and 4 x 453 lane pins must get through or climb to M6 at the lanes'
# edge. With the route stage's layer adjustments, global routing overflowed
# by about 20,000 tracks at 52 rows (14 um) and by about 4,300 at 80 rows,
# mostly on M2 and M4 in the strip. At 104 rows it passed with 38 tracks but
# left 41 violations in the strip after detailed routing. At 128 rows the
# router left about 30 shorts and spacing faults at lane M5 pins beside the
# lanes' VSS straps. 120 rows (32.4 um) routed clean. Each row widens the
# outline by 1.35 um. With the block passes the top holds about 15% more
# cells in the strip, and at 120 rows the first global routes overflowed by
# 277,566 tracks, mostly horizontal in the middle of the strip, which left
# -208 ps after repair. At 140 rows 101 tracks stayed over; at 150 rows the
# first routes overflowed by 198,208, 40 tracks stayed and repair reached
# -15 ps, but a second build of the same design reached only -271 ps, with
# 57 tracks over and the capture-to-store paths detoured. At 170 rows one
# track stayed and repair reached +3.4 ps. At 190 rows the lane is too low
# for its taps beside the bank stack.
set strip_rows 170

# FROZEN LANE CORE
# The die-area goals hold release 1.1's outlines, so the lane keeps that
# core (133.704 x 93.960 um) whatever its netlist's area. The plan below then
# only places the banks and checks the east region, and the floorplan
# reports the utilization that the netlist reaches in it. Empty, the core is
# solved from the cell area again.
set lane_core_frozen {133.704 93.960}

# LANE BANK COLUMNS
set bank_halo_x 1.5                  ;# row cut on the pin side of each bank column
set bank_halo_y 1.08                 ;# four rows under the lower banks
set bank_gap [expr {2 * $pin_grid}]  ;# between stacked banks
set port_rows 11                     ;# least rows under the banks, for the port registers

# EAST REGION
# Load column, transpose channel, store column and a column of control logic.
set buffer_channel 40.0
set east_logic_width 20.0

# TOP OUTLINE FROM THE LANE
# Returns the die, the core, the lanes' x and the east region of a top whose
# lanes have the given die size.
proc plan_top_outline {lane_width lane_height} {
  global aspect core_margin_x core_margin_y lane_grid lane_channel strip_rows row_height site_width
  set core_x0 [snap_up $core_margin_x $lane_grid]
  set core_y0 $core_margin_y
  set core_height [snap_up [expr {$lane_height + $strip_rows * $row_height}] $row_height]
  set die_height [expr {$core_y0 + $core_height + $core_margin_y}]
  set die_width [snap_up [expr {$aspect * $die_height}] $site_width]
  set core_x1 [expr {$die_width - $core_margin_x}]
  set lane_x {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend lane_x [snap_up [expr {$core_x0 + $lane * ($lane_width + $lane_channel)}] $lane_grid]
  }
  set east_x0 [snap_up [expr {[lindex $lane_x 3] + $lane_width + $lane_channel}] $site_width]
  return [dict create die_width $die_width die_height $die_height \
    core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 [expr {$core_y0 + $core_height}] \
    lane_x $lane_x lane_y [expr {$core_y0 + $core_height - $lane_height}] \
    east_x0 $east_x0 east_width [expr {$core_x1 - $east_x0}]]
}

proc east_fixed_width {buffer_width} {
  return [expr {2 * $buffer_width + $::buffer_channel + $::east_logic_width}]
}

# LANE OUTLINE FROM ITS CELL AREA
# The lane's core is its rows at the target utilization plus the two bank
# columns. Its width is that area over its height, and the top's width is
# five times its height, so the height solves
#   5 (H + fixed heights) = 4 (area(H) / H) + fixed widths,
# a quadratic in H. The height never falls below the bank stack with its port
# rows, and it grows by a row at a time until the east region keeps its
# fixed part after the snapping of every edge.
proc plan_lane_outline {cell_area bank_width bank_height buffer_width} {
  global utilization core_margin_x core_margin_y lane_grid lane_channel strip_rows row_height site_width pin_grid
  global aspect bank_halo_x bank_halo_y bank_gap port_rows
  set stack [expr {2 * $bank_height + $bank_gap}]
  set column_width [expr {$bank_width + $bank_halo_x}]
  set least_height [snap_up [expr {$stack + $bank_halo_y + $port_rows * $row_height + $pin_grid}] $row_height]
  set east_fixed [east_fixed_width $buffer_width]
  set row_area [expr {$cell_area / $utilization}]

  set fixed_heights [expr {4 * $core_margin_y + $strip_rows * $row_height}]
  set fixed_widths [expr {[snap_up $core_margin_x $lane_grid] + 9 * $core_margin_x + 4 * $lane_channel + $east_fixed}]
  set linear [expr {$aspect * $fixed_heights - $fixed_widths}]
  set constant [expr {4 * ($row_area + 2 * $column_width * ($stack + $bank_halo_y))}]
  set solved [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $constant)) / (2 * $aspect)}]
  set core_height [snap_up [expr {max($solved, $least_height)}] $row_height]
  set frozen [llength $::lane_core_frozen]
  if {$frozen} {
    lassign $::lane_core_frozen frozen_width core_height
  }

  while 1 {
    set core_y1 [expr {$core_margin_y + $core_height}]
    set bank_y [snap_down [expr {$core_y1 - $stack}] $pin_grid]
    set column_height [expr {$core_y1 - $bank_y + $bank_halo_y}]
    set column_blocked [expr {$column_width * $column_height}]
    set core_width [snap_up [expr {($row_area + 2 * $column_blocked) / $core_height}] $site_width]
    if {$frozen} {
      set core_width $frozen_width
    }
    set die_width [expr {$core_width + 2 * $core_margin_x}]
    set die_height [expr {$core_height + 2 * $core_margin_y}]
    set top [plan_top_outline $die_width $die_height]
    if {[dict get $top east_width] >= $east_fixed} {
      break
    }
    if {$frozen} {
      fail "the frozen lane core leaves the top's east region [dict get $top east_width] um, under $east_fixed um"
    }
    set core_height [expr {$core_height + $row_height}]
  }
  return [dict create cell_area $cell_area row_area $row_area \
    core_width $core_width core_height $core_height die_width $die_width die_height $die_height \
    least_height $least_height solved_height $solved bank_y $bank_y column_height $column_height \
    column_blocked $column_blocked east_fixed $east_fixed top $top]
}
