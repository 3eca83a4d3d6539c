set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock_budget.tcl

if {$design ne "vpu_lane"} {
  fail "flow/vpu_lane run with DESIGN=$design"
}

# DESIGN
set func_sdc constraints/vpu_lane_func.sdc
set bank_master fakeram_256x64
set buffer_master fakeram7_64x256   ;# the top's staging buffer, for the east region's width
set macro_lefs [list $kit_dir/lef/$bank_master.lef]
set macro_libs [dict create slow [list $lib_dir/$bank_master.lib] fast [list $lib_dir/$bank_master.lib]]
set view_dir $build_dir/views
set view_corners {slow SS typical TT fast FF}

# FLOORPLAN
# The outline rules are shared with the top (flow/lib/outline.tcl).
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_L
set reserve_density 40               ;# percent allowed in the hold buffer reserve

# POWER GRID
# M5 straps carry the supply pins. Their pitch gives each bank three straps
# of each net across its 16.72 um width.
set rail_width 0.018
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.0

# PINS
set pin_layers {M3 M5}
set pin_spacing_tracks 2

# PLACEMENT
set place_density 0.62
set scan_chain_count 4

# CLOCK TREE
set clock_cluster_size 20
set clock_cluster_diameter 30
set hold_margin 10                   ;# ps, for the banks' 50 ps hold at every corner

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
