# Picture of the top as shipped, its clock balance stage, drawn as the final
# stage draws its own.
source flow/vpu_top/setup.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/final.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/8_balance.odb
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
draw_final_picture 8_balance $lefs M9
