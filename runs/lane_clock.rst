Lane clock insertion
====================

The lane's own insertion sets the floor of the whole design, because the
top's registers are balanced to the lanes (see Clock insertion margin at the
top). We looked for where the lane spends its insertion and cut it at the
clock stage. With copies of the clock gates placed at their register
clusters, the routed lane reaches its latest register 167.6 ps after its
``clk`` pin at SS, against 203.4 ps with the tree as it was, while the port
registers stay as close together as before and setup improves.

Every run here is the lane at the RTL of 82ce055 (the masked ZIP change),
built in a scratch folder through synthesis, floorplan and placement with
THREADS=4. Clock figures are late arrivals at register clock pins with the
5% derate, in one session for each corner on the flow's extraction for the
routed runs and on placement estimates (clock wires at M5) for the clock
stage trials. Port registers are the 539 registers on the paths of the data
ports. Their spread is the largest distance of one of them from their mean.

Where the insertion goes
------------------------

At the clock stage as built (trial t0 below), the latest register is
``u_collector.g_entry[2].value[50]`` at 204.7 ps, behind six cells:

=================================  ================  ======  =====  ======
cell                               master            fanout  cell   wire
=================================  ================  ======  =====  ======
port driver to the root                                             4.3
``clkbuf_0_clk``                   BUFx16f           1       22.9   3.0
``clkbuf_1_0__f_clk``              BUFx16f           6       28.2   5.6
``clkbuf_leaf_0_clk``              BUFx12f           8       34.9   8.0
``u_collector.g_entry[2].u_gate``  ICGx8DC           2       22.6   2.8
``clkbuf_1_0__f__03733_``          BUFx12f           4       26.3   4.0
``clkbuf_leaf_0__03733_``          BUFx8             17      39.5   2.6
=================================  ================  ======  =====  ======

That is 174 ps in cells and 30 ps in wire, so the number of levels, not the
wire, sets the insertion. Each cell costs 23 to 40 ps at SS.

The gated branches are the deep ones. Twenty clock gates (the twelve
collector entries, the three ``u_merge.g_old`` gates, ``u_gate_in``,
``u_gate_write``, ``u_gate_bw``, ``u_gate_fire_c2`` and ``u_gate_decode``)
each clock 93 to 144 registers, and the registers of each one span nearly
the whole register area of the lane (x = 20 to 82 um, y = 3 to 77 um). A
single gate at the middle therefore needs two buffer levels behind it, and
its CLK pin is reached through three more at 96 to 107 ps. The ungated
registers and the small gates (``u_merge.g_mask``, 16 registers, and the
control's write gates, 34 registers) could be reached in three or four
levels, but the tree delays them to the gated branches, which is why every
register of the lane lies between 181 and 207 ps.

Trials at the clock stage
-------------------------

Each trial ran the lane's clock stage, repairs included, on the same
``3_place.odb``, with one change each. Latest is the latest register clock
pin (a bank macro's pin in some rows), spread and mean are of the port
registers, slew is the worst at a register clock pin, and setup and hold are
the stage's own (both corners loaded).

=================================================  ======  =====  ======  =====  =====  =====  ======
trial (reason)                                     latest  mean   spread  slew   setup  hold   levels
=================================================  ======  =====  ======  =====  =====  =====  ======
t0: as built                                       206.7   193.7  12.7    33.1   +28.2  +10.0  5 to 7
t1: copies of the gates at their clusters          173.1   167.2  7.2     41.0   +35.5  +10.0  4
t2: BUFx16f in the list, clusters of 32 in 40 um   196.4   190.3  9.2     39.6   +30.5  +10.0  6 to 7
t3: t1 with BUFx16f in the list                    186.5   180.1  12.2    39.9   +32.9  +10.0  4 to 5
t4: t3 with clusters of 32 in 40 um                183.0   164.9  16.6    40.2   +28.8  +10.0  4
=================================================  ======  =====  ======  =====  =====  =====  ======

* t1 takes the two levels behind every wide gate out. The tree builder made
  152 copies of the gates, nearly all at a cluster of up to 20 of their
  registers and driving them directly. Only ``u_control.u_gate_in`` and
  ``u_merge.g_old[1]`` and one copy of each keep a leaf level behind them
  (64 to 75 registers). Every path now has four cells, and the tree shrank
  from 261 to 70 buffers.
* t2 was meant to let each gate drive its registers through one level of
  larger clusters. It saved 10 ps, but the gates still had a level of their
  own behind them.
* The stronger buffer in the list made the tree one level deeper in places
  (t3), and larger clusters on top of that lowered the mean but left a tail
  of late registers, so the port registers spread by 16.6 ps (t4).

We kept t1 as it stands.

Routed result
-------------

Both runs were routed and finished in the scratch folder (THREADS=8 for the
kept tree, THREADS=4 for the reference). Setup and hold are the route
stage's, on the flow's extraction.

=============================================  ==============  ==============
figure                                         tree as built   gate copies
=============================================  ==============  ==============
latest register, SS                            203.4           167.6
latest register, FF                            129.1           102.1
port registers, SS (range)                     179.2 to 198.1  151.4 to 167.6
port register spread, SS                       10.8            9.1
port register spread, FF                       9.6             5.8
other registers, SS (range)                    178.7 to 203.4  151.6 to 166.9
worst register clock slew, SS                  34.6            43.6
worst register clock slew, FF                  22.3            27.6
setup, SS                                      +19.7           +36.1
hold, FF                                       +8.7            +8.5
hold, SS                                       +26.4           +27.6
global route overflow, router violations       1, 0            0, 0
wire length (um)                               170,398         171,602
=============================================  ==============  ==============

The insertion to the latest register fell by 35.8 ps at SS and 27.0 ps at
FF. The slew stays far below the Liberty limit of 320 ps. The latest path
now reads::

    port driver to the root        13.5
    clkbuf_0_clk        BUFx16f    32.1 + 6.3 wire  (fanout 5)
    clkbuf_leaf_0_clk   BUFx12f    32.5 + 4.6 wire  (fanout 6)
    clkbuf_leaf_4_clk   BUFx12f    35.7 + 4.3 wire  (fanout 12)
    clkbuf_leaf_23_clk  BUFx8      37.9 + 1.2 wire  (fanout 11)

On the kept layout, the sign-off command's structure, equiv, rtl, clocks,
slack and electrical checks passed (partial runs on the scratch folder, so
the copies of the gates are proved equal to the synthesized netlist). Its
clocks check read a port register skew of 6.3 ps (the signed-off lane had
6.4 ps), a clock slew of 30.4 ps at TT (30.7 ps), and a mean arrival at the
port registers of 145.0 ps at SS (179.8 ps). Its slack check, over both
modes, read +44.2 ps of setup and +8.5 ps of hold (+28.5 and +8.3 ps).

Open
----

* The root buffer now sits at the middle of the lane, 37 um from the
  ``clk`` pin, where it used to sit at the pin. The wire up to it is driven
  by the top's clock leaf, so part of the lane's gain moves to the top's
  side of the pin. Flat timing must confirm the gain once the top is rebuilt
  on the new lane views.
* The top's own registers have a floor close to today's balance (see Clock
  insertion margin at the top), so the top's latest register need not fall
  by the full 36 ps.
* Each wide gate's enable and test enable nets now drive up to about ten
  gates, so the enables carry more load. Their gating checks are met within
  the setup figures above.
* The register clock slew rose by 9 ps at SS, since the gate copies are
  weaker drivers than the leaf buffers they replace.
* The clock stage estimate read 5.5 ps later than the routed lane (173.1
  against 167.6 ps).
