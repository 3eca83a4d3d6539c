set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock_budget.tcl
source $flow_dir/lib/strip_clock.tcl

if {$design ne "vpu_top"} {
  fail "flow/vpu_top run with DESIGN=$design"
}

# DESIGN
set func_sdc constraints/vpu_top_func.sdc
set lane_master vpu_lane
set lane_dir [file dirname $build_dir]/vpu_lane
set buffer_master fakeram7_64x256
set macro_lefs [list $kit_dir/lef/$buffer_master.lef $lane_dir/views/$lane_master.lef]
set macro_libs [dict create \
  slow [list $lib_dir/$buffer_master.lib $lane_dir/views/${lane_master}_SS.lib] \
  fast [list $lib_dir/$buffer_master.lib $lane_dir/views/${lane_master}_FF.lib]]
set lane_chain_file $lane_dir/scan_chains.txt

# FLOORPLAN
# The outline rules are shared with the lane (flow/lib/outline.tcl).
set macro_halo_x 1.0
set macro_halo_y 1.08

# Rows of the strip from the lanes' edge down: pin access, the control
# registers, the rotate and fill muxes with the shifter register, then the
# capture register.
set pin_access_rows 6
set control_rows 12
set mux_rows 33
set capture_rows 5

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 5.4
# M8 and M9 carry power alone. Scratch runs of the grid on the routed top of
# 485429a, solved with the sign-off run's instance power, read the static
# drop (VDD / VSS) as: M8 1.6 um at 10.8 um, M9 at 12.5 um and stacks of four
# cut rows 4.63 / 3.88% (the sign-off run's figures); with M8 1.8 um at 5.6
# um, M9 at 6.25 um and stacks as wide as the strap over the lanes 1.29 /
# 1.73%. Those broke M6 routing and the deck's widest M6 (runs/top_grid.rst).
# With M8 at 10.0 um, clear of the lanes' lower edge, four-row stacks, three
# of them at each lane strap under the middle pair, and M9 at 6.25 um placed
# to put three straps of each net under every pad: 1.88 / 2.21%. The grid
# script moves the pitch off 10.0 um just enough to put the lanes' lower
# edge halfway between two pairs at any lane height.
set m8_width 1.8                     ;# under 1.805 um, where M8 asks for two cuts a via
set m8_spacing 1.0                   ;# the spacing that full-length M8 wires need
set m8_nominal_pitch 10.0
set m8_edge_clearance 1.5            ;# um between an M8 strap and the lanes' lower edge
set stack_rows 4                     ;# cut rows of a stack from M5 to M8
set stacks_per_crossing 3            ;# stacks at a lane strap under the middle pair
set stack_step 0.6                   ;# um between those stacks
set m9_width 1.6
set m9_spacing 1.525                 ;# puts VSS halfway between VDD straps
set m9_pitch 6.25                    ;# eight straps of each net per bump pitch
set m9_offset 1.143                  ;# three straps of each net under every pad
set bump_pitch 50.0
set pad_size 16.0
set source_step 4.0                  ;# feed points along a strap under a pad

# PINS
set pin_layers {M3 M5}
set clock_pin_layer M5
set pin_spacing_tracks 2

# PLACEMENT
set place_density 0.55
set scan_chain_count 8
set port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
set clock_cluster_size 20
set clock_cluster_diameter 30
set hold_margin 10                   ;# ps, for the staging buffers' 50 ps hold

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
