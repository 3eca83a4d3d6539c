Top strip height for the block passes
=====================================

The first top with the block passes (RTL at ``65f61a8`` and ``ba65c40``,
lane with the transpose buffer, strip of 120 rows) overflowed global routing
in the middle of the strip and missed setup by 208 ps after repair on global
routes. The detailed router then kept about 10,000 violations after five
passes and the run was stopped.

The congestion report put 2,776 horizontal and 831 vertical edges over
capacity, every horizontal one in the strip (y below 35 um) between x = 250
and 450 um, the vertical ones at the lanes' pin rows. The release 1.0 top had
529 and 100. The strip holds 32,027 cells (5,668 flops) against 27,721
(4,690) in 1.0, and 1,391 nets cross the middle of the strip against 1,100,
so the wiring grew with the sequencer and shifter logic, not by one bus.

Each trial ran floorplan, placement, the clock stage and global routing with
repair, with 4 threads, from the same netlists. Trials with a strip change
rebuilt the lane, since its height is the top's core height less the strip.

=======  ===================  ===============  =======================  ====================  ================
trial    change               first routes     overflow left (tracks)   slow WNS, global (ps)  after repair (ps)
=======  ===================  ===============  =======================  ====================  ================
t0       none (120 rows)      277,566          38                       -295.0                 -207.7
t1       place density 0.40   202,190          168 (stage stops)        --                     --
t2       place density 0.30   210,542          108 (stage stops)        --                     --
s140     140 rows             --               101 (stage stops)        --                     --
s150     150 rows             198,208          40                       -155.0                 -15.1
s170     170 rows             175,534          1                        -85.7                  +3.4
s190     190 rows             --               --                       --                     --
=======  ===================  ===============  =======================  ====================  ================

A lower placement density spread the strip's cells but not its wires, and
cost setup at placement (t1 +13.8 ps, t2 -20.0 ps against +55.0 ps). At 190
rows the lane came out too low for its taps beside the bank stack and its
placement stopped.

We first took 150 rows. The whole build at 150 rows routed with no violation
and left +5.6 ps after the ECO stage (sign-off ``slack`` +1.2 ps). After a
change of the lane's tables that kept its logic, a second build at 150 rows
overflowed by 57 tracks and missed setup by 271 ps after repair, on the
capture registers' paths to the store buffers (30 buffers over about
450 um), and was stopped. 150 rows was marginal, so we took 170. At 170 rows the top's die is 704.7 x 140.9 um and the lane 134.1 x 94.5 um.
