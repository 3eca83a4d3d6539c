Top floorplan: from an overflowing strip to a placeable top
===========================================================

With the lane at its final size (101.7 x 88.8 um, four collector entries) the
first top floorplan stopped: four lanes and 10 um channels left a 5:1 outline
only 2.9 um between the two staging-buffer columns. With 8 um channels it
placed and built a clock tree, but global routing overflowed by 20,859 tracks,
a quarter of the die over capacity, almost all of it in the 14 um strip under
the lanes. A detailed route tried once on such a placement ended with 1.2
million violations after 13 minutes and was stopped.

Diagnosis. The strip carries the 512-bit rotator, the strip registers, the
fill and drain muxes and the pin access of 4 x 453 lane pins. Three causes
were found in the congestion map and the layout picture:

* the strip was too short for its horizontal wiring;
* the stacked vias from the M8 straps down to the lanes' M5 straps spanned
  the whole strap width and blocked about 30% of the M6 tracks over the lanes,
  where the plan routes the long rotator wires;
* left free, the placer pulled the strip registers of ``u_lane1`` to about
  x = 430 um, so their rotate muxes fed the lane over 300 um of wire.

Fixes, one run each (scratch runs r1 to r11, at placement and global route):

==================================================  =========  ================  ==================
change                                              strip um   placed WNS/TNS    route-stage overflow
==================================================  =========  ================  ==================
first top, 8 um channels                            14.0       -30.2 / -51.2     20,859
taller strip (outline grows at 5:1)                 18.9       +49.2 / 0         4,111
via stacks of four cut rows, M6/M7 adjustment 0.05  18.9       +43.1 / 0         61
80-row strip                                        21.6       +68.0 / 0         24
strip control and capture registers placed by lane  21.6       +63.7 / 0         2,887
==================================================  =========  ================  ==================

The 24-track run passed global routing, but its free placement was not
usable: repair on the global routes left WNS -373 ps, with 16-buffer chains on
detoured rotate wires, and detailed routing was stopped at 14,178 violations
clumped under ``u_lane3``. The committed scripts keep the last line, which
places well and whose overflow sits in a band just above the lanes' south
edge, where M7 climbs to the lane pins.

The committed flow then gave, at commit ``bd3ab5c`` with the top synthesized
against the lane's own Liberty view: outline 554.85 x 110.97 um (5.000:1),
east region 107.19 um with a 40.69 um channel between the buffer columns,
placed WNS +13.1 ps (TNS 0), and after the clock tree WNS +8.1 ps and hold
+10.0 ps at the flow's corners. The tree's insertion is 169 to 371 ps with
201.6 ps of skew, over the plan's 350 ps and 30 ps. The top is not routed.
