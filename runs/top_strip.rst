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
=======  ===================  ===============  =======================  ====================  ================

A lower placement density spread the strip's cells but not its wires, and
cost setup at placement (t1 +13.8 ps, t2 -20.0 ps against +55.0 ps). We took
150 rows. The top's die became 691.2 x 138.2 um and the lane 130.4 x 97.2
um, and the worst path after repair is the capture register to the store
buffers (-15.1 ps), the class that the ECO stage mended in release 1.0.
