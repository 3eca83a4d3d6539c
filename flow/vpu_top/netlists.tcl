source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/final.tcl

read_db $build_dir/8_balance.odb
set view_dir $build_dir/views
file mkdir $view_dir

# NETLISTS
# The logic netlist leaves out taps, fill and decaps, as the ECO stage's
# does. The supply netlist keeps taps and decaps, which hold devices or well
# ties on the supply nets, and leaves out the empty fill cells alone.
set fill_only [lsearch -all -inline -glob $fill_masters FILLER*]
write_verilog -remove_cells [physical_cells] $view_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_only $view_dir/${design}_pwr.v
