source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/final.tcl

set ::clock_tree_built 1
open_stage $build_dir/5_route.odb $func_sdc $macro_libs
set_propagated_clock [all_clocks]

# CHECKS
global_connect
check_supplies
check_placement
check_withdrawn_masters

# SAVE
# The database is written last, since make takes it as the stage's output.
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_cells] $build_dir/6_final.v
write_final_gds 6_final $lefs [list $lane_master $lane_dir/6_final.gds]
write_db $build_dir/6_final.odb

# PICTURE
draw_final_picture 6_final $lefs M9
