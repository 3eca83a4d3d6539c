source [file dirname [info script]]/setup.tcl

# NETLIST
read_physical_libraries $macro_lefs
read_libraries $macro_libs
read_verilog $build_dir/synth.v
link_design $design
check_withdrawn_masters
read_constraints $func_sdc

# SIZE FROM THE SCAN NETLIST
# PLAN_CELL_AREA stands in for the netlist's scan cell area in a dry
# floorplan of an outline that the netlist does not have yet. The floorplan
# check measures the netlist itself, so such a floorplan never passes it.
set cell_area [scan_cell_area]
if {[info exists ::env(PLAN_CELL_AREA)] && $::env(PLAN_CELL_AREA) ne ""} {
  puts [format "floorplan: dry floorplan, planning cell area %.1f um2 in place of the netlist's %.1f um2" $::env(PLAN_CELL_AREA) $cell_area]
  set cell_area $::env(PLAN_CELL_AREA)
}
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]
set buffer_width [lindex [lef_macro_size $kit_dir/lef/$buffer_master.lef $buffer_master] 0]

# The lane's height is the top's core height less the strip, so the outline
# comes from the shared plan, which solves both levels together.
set plan [plan_lane_outline $cell_area $bank_width $bank_height $buffer_width]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_width [dict get $plan core_width]
set core_height [dict get $plan core_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [dict get $plan die_width]
set die_height [dict get $plan die_height]
set bank_y [dict get $plan bank_y]
set column_height [dict get $plan column_height]
set top_plan [dict get $plan top]
puts [format "floorplan: scan cell area %.1f um2 at %.0f%% needs %.1f um2 of rows" $cell_area [expr {100 * $utilization}] [dict get $plan row_area]]
puts [format "floorplan: bank column %.2f x %.2f um with halo, %.1f um2 each" [expr {$bank_width + $bank_halo_x}] $column_height [dict get $plan column_blocked]]
puts [format "floorplan: height solved at %.3f um, at least %.3f um for the bank stack" [dict get $plan solved_height] [dict get $plan least_height]]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um (%.1f um2)" $core_width $core_height \
  [expr {round($core_height / $row_height)}] $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "floorplan: top planned at %.3f x %.3f um, east region %.3f um (fixed part %.3f um)" \
  [dict get $top_plan die_width] [dict get $top_plan die_height] [dict get $top_plan east_width] [dict get $plan east_fixed]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $track_script

# BANKS
# Banks 0 and 1 stand stacked on the west edge, mirrored so that their pins
# face east, and banks 2 and 3 on the east edge with pins facing west, lower
# index below. Both stacks stand against the north edge, so the rows under
# them run the full width for the port registers and the transpose buffer.
# The lower banks' edge sits on the M4 track grid, so that their pins line
# up with the tracks, and the two M4 tracks between stacked banks keep the
# upper bank's first pin, 0.048 um above its edge, clear of the lower bank's
# blockage, which counts as wide metal.
set banks [macros_by_index $bank_master 4]
set east_x [expr {$core_x1 - $bank_width}]
set upper_y [expr {$bank_y + $bank_height + $bank_gap}]
fix_macro [dict get $banks 0] $core_x0 $bank_y MY
fix_macro [dict get $banks 1] $core_x0 $upper_y MY
fix_macro [dict get $banks 2] $east_x $bank_y R0
fix_macro [dict get $banks 3] $east_x $upper_y R0

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# HOLD BUFFER RESERVE
# Every bank input needs a few hold buffers near its pin. A partial blockage
# in front of each column's pins keeps that room free of logic.
set bank_inputs 0
foreach mterm [$bank_master_db getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
    incr bank_inputs
  }
}
set buffer_area [master_area [[ord::get_db] findMaster $hold_buffer]]
set reserve_area [expr {2 * $bank_inputs * $hold_buffers_per_input * $buffer_area}]
set reserve_depth [snap_up [expr {$reserve_area / ($column_height * (1 - $reserve_density / 100.0))}] $site_width]
puts [format "floorplan: %d bank inputs x %d buffers x %.4f um2 = %.1f um2 per column, reserve %.2f um deep at %d%%" \
  $bank_inputs $hold_buffers_per_input $buffer_area $reserve_area $reserve_depth $reserve_density]

# The reserve starts past the endcaps at the row ends, since the placement
# check takes a fixed cell under any blockage as illegal.
set endcap_width [microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
set west_edge [expr {[snap_up [expr {$core_x0 + $bank_width + $bank_halo_x}] $site_width] + $endcap_width}]
set east_edge [expr {[snap_down [expr {$east_x - $bank_halo_x}] $site_width] - $endcap_width}]
set reserve_y [expr {$bank_y - $bank_halo_y}]
create_blockage -region [list $west_edge $reserve_y [expr {$west_edge + $reserve_depth}] $core_y1] -max_density $reserve_density
create_blockage -region [list [expr {$east_edge - $reserve_depth}] $reserve_y $east_edge $core_y1] -max_density $reserve_density

# SCAN FLOPS
scan_swap_flops scan_en
connect_supplies
set rows [row_area]
set logic_area [cell_area]
puts [format "floorplan: rows %.1f um2, scan cell area %.1f um2, utilization %.2f%%" \
  $rows $logic_area [expr {100 * $logic_area / $rows}]]

# POWER GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}
pdngen
check_supplies

# PINS
# Every pin is on the south edge, facing the strip of the top. Each byte of
# shf_out and shf_in with its enable lies under its own share of the datapath,
# byte 0 westmost, and the control, status, scan and clock pins sit in the
# middle. M3 is open to pins as well as M5 because the M5 straps take a slot
# out of every other byte's share.
# A data bit goes to byte bit/8 and a byte enable to its own index, so the
# groups follow the ports by name.
set middle_pins {}
set byte_pins {}
foreach name [ports_matching *] {
  if {![string match shf_* $name]} {
    lappend middle_pins $name
  } elseif {[regexp {^shf_\w+_be\[(\d+)\]$} $name -> byte]} {
    dict lappend byte_pins $byte $name
  } elseif {[regexp {^shf_\w+\[(\d+)\]$} $name -> bit]} {
    dict lappend byte_pins [expr {$bit / 8}] $name
  } else {
    fail "shifter port $name has no byte"
  }
}
set byte_count [dict size $byte_pins]
if {$byte_count != 16} {
  fail "the shifter ports make $byte_count bytes, not 16"
}
set pin_pitch [expr {$pin_spacing_tracks * $pin_grid}]
set datapath_x0 [expr {$west_edge + $reserve_depth}]
set datapath_x1 [expr {$east_edge - $reserve_depth}]
# The middle group gets a quarter more room than its pins need, for the M5
# straps that cross it.
set middle_width [expr {1.25 * [llength $middle_pins] * $pin_pitch}]
set byte_width [expr {($datapath_x1 - $datapath_x0 - $middle_width) / $byte_count}]
set middle_x0 [expr {$datapath_x0 + $byte_count / 2 * $byte_width}]
set middle_x1 [expr {$middle_x0 + $middle_width}]
puts [format "floorplan: %d middle pins over %.1f um, %d bytes of %d pins over %.2f um each" \
  [llength $middle_pins] $middle_width $byte_count [llength [dict get $byte_pins 0]] $byte_width]
for {set byte 0} {$byte < $byte_count} {incr byte} {
  set x0 [expr {$datapath_x0 + $byte * $byte_width + ($byte >= $byte_count / 2 ? $middle_width : 0)}]
  pin_region bottom $x0 [expr {$x0 + $byte_width}] [dict get $byte_pins $byte]
}
pin_region bottom $middle_x0 $middle_x1 $middle_pins
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_spacing_tracks -min_distance_in_tracks

# SAVE
report_stage_timing 2_floorplan
save_stage 2_floorplan
write_verilog $build_dir/2_floorplan.v
