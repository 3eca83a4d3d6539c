source flow/vpu_lane/setup.tcl

set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# BANK 2 FACING THE EDGE
set banks [macros_by_index $bank_master 4]
set bank [dict get $banks 2]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

# CLK ON THE NORTH EDGE
set bterm [$block findBTerm clk]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}]] x0 x1 height
set top [[$block getDieArea] yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr {$top - $height}] $x1 $top
$bpin setPlacementStatus PLACED

# FORKED CHAIN
set flop [lindex [scan_flops] 100]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$block findBTerm "scan_in\[1\]"] getNet]

write_db $bad_dir/3_place.odb
file copy -force $build_dir/2_floorplan.v $build_dir/scan_chains.txt $bad_dir
