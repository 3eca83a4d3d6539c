source flow/vpu_top/setup.tcl

set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# CHAIN 0 ENTERING ITS LANE AT THE WRONG CHAIN
# The nets on u_lane0's scan_in[0] and scan_in[2] are swapped, so chain 0
# enters the lane at its chain 2 and chain 1 at its chain 0. Both chains
# still run from port to port.
set lane [$block findInst u_lane0]
set first [$lane findITerm "scan_in\[0\]"]
set third [$lane findITerm "scan_in\[2\]"]
set first_net [$first getNet]
set third_net [$third getNet]
$first disconnect
$third disconnect
$first connect $third_net
$third connect $first_net

write_db $bad_dir/3_place.odb
file copy -force $build_dir/2_floorplan.v $build_dir/scan_chains.txt $bad_dir
