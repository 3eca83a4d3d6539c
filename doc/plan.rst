Edenton-VPU plan
================

We close Edenton-VPU on ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V and 100 C, on
the new memory release, as two levels. The lane partition ``vpu_lane`` is
hardened once and placed four times as ``u_lane0`` to ``u_lane3``. The top
``vpu_top`` holds the shifter, the transpose unit with its staging buffers,
the sequencer, the scoreboard, the issue logic and the AXI4-Lite slave. How
the unit works is given in the specification and what is seen at its ports
in the interface note.

Figures marked (est.) come from cell counts before synthesis or from the
typical-only timing views of the SRAM macros. They are replaced by measured
figures in the run records as the runs come in.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 14 28 20

   * - level
     - module
     - instances
     - cells (est.)
     - macros
     - sign-off configuration
   * - lane
     - ``vpu_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000
     - 4 ``fakeram_256x64`` (banks 0 to 3)
     - ``signoff/vpu_lane.toml``
   * - top
     - ``vpu_top``
     - one
     - 16,000
     - 4 ``fakeram7_64x256`` (staging buffers)
     - ``signoff/vpu_top.toml``

Together that is 104,000 placed cells and 20 macros. Both levels have the
modes ``func`` and ``shift``.

Release 1.1 adds the transpose buffer to each lane (specification, section
Operation classes and schedules, Block passes), 4,096 flops behind 512 byte
clock gates with eight byte rotators, and the lane's planned size follows
its first synthesis with the buffer (``COLLECTOR_ENTRIES`` = 1, high
effort): 27,729 cells, 7,288 of them registers, and 4,386.5 um² of cells
beside 2,751.9 um² of banks. With about 1,500 hold buffers on the bank
inputs we plan the lane at 29,500 placed cells, and its scan netlist of
4,917.8 um² sets an outline of about 12,700 um² at 52%. The top's first
synthesis with the block passes has 29,735 cells. All levels then come to
about 148,000 placed cells, under the locked settings of 44,000 a lane and
32,000 at the top, but well above the 104,000 planned for release 1.0.

Placed cells by class
~~~~~~~~~~~~~~~~~~~~~

The layout adds cells to the synthesized netlist: slew repair buffers,
hold buffers, timing repair cells (rebuffers and rebuilt logic), port
buffers and clock cells (tree buffers, cloned clock gates and strip delay
buffers). ``scripts/cells_by_class.py`` counts them by instance name in the
final DEF of each level (without macros, taps, end caps and fill). Cloned
clock gates count as clock cells here (40 in the release 1.1 lane, 29 in
release 1.2), so the release 1.1 lane's additions read 6,380, or 6,340
without them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - lane, 1.1
     - lane, 1.2
     - top, 1.1
     - top, 1.2
   * - synthesized
     - 27,542
     - 26,738
     - 27,887
     - 26,870
   * - slew repair
     - 4
     - 0
     - 22,295
     - 1,206
   * - hold
     - 4,016
     - 1,196
     - 10,904
     - 4,134
   * - timing repair
     - 1,671
     - 2,150
     - 7,965
     - 9,641
   * - port buffers
     - 455
     - 455
     - 723
     - 784
   * - clock
     - 234
     - 213
     - 657
     - 657
   * - added by the layout
     - 6,380
     - 4,014
     - 42,544
     - 16,422
   * - placed
     - 33,922
     - 30,752
     - 70,431
     - 43,292

All levels held 206,119 placed cells in release 1.1 and hold 166,300 in
release 1.2, against the 104,000 first estimated. At the top of release 1.1
most of the additions came from the router's noise cures on nets into or
over the lanes (22,893 buffers at global route) and from hold repair on
scan links between flops under different clock gates (8,177 buffers on
scan inputs); release 1.2 turns the cures off and stitches each clock net's
flops in one run (``runs/recovery_measure_1.1.rst``). Synthesized counts
fall a little in release 1.2 where timing repair rebuilt cones of logic.

* ``COLLECTOR_ENTRIES`` (entries per operand-collector read port) is the
  parameter that moves the lane's size most. It is planned at 2 and may be 1
  to 4. We set it after the first synthesis, to the value whose lane comes
  nearest 22,000 cells, and again after the first synthesis with the
  transpose buffer, where 1 gives the fewest (27,729 cells, against 28,331,
  28,637 and 29,994 for 2 to 4) and none comes near 22,000. The lane is instantiated with no parameter
  override. Throughput does not depend on it (the specification, section
  Pipeline).
* The withdrawn shape ``fakeram_256x128`` is left out of the build's copy of
  the kit by the setup step, and the build fails if any netlist instantiates
  it. The installed kit is never edited.
* The locked cell settings of the sign-off size check are 44,000 for the lane
  and 32,000 for the top, twice the estimates above.
* Every macro input needs 50 ps of hold at every corner, since the macros
  have only a typical view, and that takes about five hold buffers per input
  at FF. That is 296 inputs and about 1,500 buffers (90 um²) in each lane,
  and 1,056 inputs and about 5,300 buffers (310 um²) at the top. The layout
  adds them on top of the synthesized counts.

Lane floorplan
--------------

Banks 0 and 1 stand stacked on the west edge in MY and banks 2 and 3 on the
east edge in R0, both stacks against the north edge. The macros have their
pins on the west side of their outline on M4, so MY turns the west column's
pins east and both columns face the lane's centre. Pair 0 is therefore the
west column and pair 1 the east column. The collectors, shuffle, ALU and
merge lie between the columns. The rows under the stacks run the full width
of the lane and hold the port registers along the south edge and the
transpose buffer with its write rotators, which take ``shf_in`` from the
south pins and feed the write register. The lane routes on M1 to M5.

Every pin is on the south edge. The 288 ``shf_out`` and ``shf_in`` bits with
their byte enables are spread under the datapath byte by byte, byte 0
westmost, and every other port (the ``ctl_*`` fields, ``lane_id``, the three
``stat_*`` pins, scan, ``clk`` and ``rst_n``) sits in a group in the middle.
The floorplan script finds both groups by port name, so the control fields
of release 1.1 (``ctl_bk_*``, ``ctl_wr_bk``, ``ctl_wr_lag``) take their
place in the middle group and the dropped ``ctl_sh_slice``, ``ctl_sh_lane``
and ``ctl_wr_first`` leave it without a list to edit.

With the taller lane the banks stay two to a side, stacked against the
north edge, for three reasons:

* Each macro has all its pins on one side. Two facing columns keep every pin
  toward the datapath, where four banks in one row would each need a pin
  channel of their own.
* The lane is now as tall as the top's 5:1 allows, not as tall as the bank
  stack. The stack with its halo needs 85.2 um of the 105.8 um core of a
  14,000 um² lane, and standing it against the north edge leaves the rest as
  one band of full-width rows next to the south pins. The transpose buffer
  (4,096 flops) is written from ``shf_in`` and read into the write register,
  so that band is where it belongs. Stacks in the middle of the height
  would split the band in two.
* Both pairs stay equally far from the collectors, as the bank read (C2)
  needs.

The outline comes from the scan-swapped netlist at 52% starting
utilization, which is the standard-cell area A of that netlist over the
core area less the banks and their halos. Each bank column with its 1.5 um
halo toward the centre and 1.08 um below blocks 18.22 x 85.2 um (1,552 um²).
The lane's core height H is the top's core height less the strip, and the
top is five times as wide as it is tall, so H and the lane's core width W
are solved together with the top (section Top floorplan):

* W x H = A / 0.52 + 2 x 1,552 um²
* 5 (H + 33.48 um) = 4 (W + 0.432 um) + 4 x 10 um + 126.5 um + 0.648 um

Here 33.48 um is the strip with the die margins of both levels, 10 um each
channel, 126.5 um the east region and the rest the die margins. Eliminating
W gives 5H² - 1.48 H - 4 (A / 0.52 + 3,104) = 0. H is rounded up to whole
rows and W to whole sites, and H grows by a row while the east region comes
out under its 126.5 um after the snapping of the lanes' origins. H never
falls below the bank stack (84.1 um), its halo and eleven rows for the port
registers, 88.29 um in all. Below about 3,440 um² of scan cells the lane
keeps that height and the east region takes the rest of the width, as with
the release 1.0 netlist.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - step
     - release 1.0 netlist
     - release 1.1 lane (est.)
   * - scan cell area A
     - 2,983.5 um²
     - 5,608 um²
   * - rows at 52% (A / 0.52)
     - 5,737.4 um²
     - 10,784.6 um²
   * - two bank columns with halos
     - 3,103.8 um²
     - 3,105.0 um²
   * - core height
     - 88.290 um (327 rows, bank stack)
     - 105.840 um (392 rows, solved at 105.555)
   * - core width
     - 100.170 um
     - 131.274 um
   * - die
     - 100.602 x 88.830 um (8,936.5 um²)
     - 131.706 x 106.380 um (14,010.9 um²)

The 5,608 um² is the scan cell area of a lane of 14,000 um², the size that
release 1.1 plans with the transpose buffer (about 1,590 um² of scan flops
and clock gates) and its write rotators. The first column is the floorplan
of the 1.0 netlist, 0.054 um narrower than as built because the stacks now
touch the north edge. The second is a dry floorplan of the same netlist with
``PLAN_CELL_AREA=5608`` on the command line of make, which stands in for the
netlist's area in the lane's floorplan and nowhere else. A dry floorplan
never passes the floorplan check, which measures the netlist itself. Each 100 um² of scan cells adds about 0.9 um of
lane width, 0.7 um of lane height and 3.6 um of top width.

The project's floorplan check measures the utilization on the scan-swapped
netlist and holds it to 52% within one point, and holds the outline to the
one that the plan gives. From release 1.2 the die-area goals hold release
1.1's outlines, so the plan keeps the lane's core of 133.704 x 93.960 um
(die 134.136 x 94.500 um) and no longer solves it from the netlist's area.
The release 1.2 lane's scan netlist fills it to 52.05%. The hold buffers of the bank inputs keep a reserve of
rows at 40% density in front of each column's pins.

Top floorplan
-------------

The outline is 5:1. The lanes touch the north edge and the south strip of
120 rows (32.4 um) runs under them, so the lanes' height is the top's core
height less the strip. The four lanes stand in a row from the west edge,
all in R0, with ``u_lane0`` westmost and 10 um channels (the limit is
12 um). The fourth channel lies between ``u_lane3`` and the east region.

The east region has a fixed width of 126.5 um, from west to east:

* the load buffer column (33.25 um) in MY,
* the transpose channel (40 um), which holds the transpose datapath and the
  hold buffers of the 1,056 macro inputs, and which every buffer's pins face,
* the store buffer column (33.25 um) in R0,
* a control column of 20 um for the sequencer, scoreboard, issue and
  AXI4-Lite logic, which also take the rows above and below the buffers.

The placed top of the release build (``39eedb4``) held 135 um² of cells in
the 59 um east of its store column, 989 um² above and below the buffers and
1,433 um² in the transpose channel, so the control column is ample. At the
new height the rows above and below the buffer stack grow from 13.8 to
22.5 um each.

The lane's floorplan solves its outline together with the top's (section
Lane floorplan), and both read the same outline rules, so the lanes close
5:1 with the east region at its fixed part. The top takes the lane's size
from the lane's abstract and stops if the east region comes out narrower
than its fixed part. The floorplan check holds the top to 5:1, to channels
of at most 12 um and to the east region's fixed part.

For a lane of 14,000 um² (the dry floorplan of section Lane floorplan) the
die is 696.600 x 139.320 um:

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - region
     - x (um)
     - y (um)
     - contents
   * - ``u_lane0``
     - 0.43 to 132.14
     - 32.67 to 139.05
     -
   * - ``u_lane1``
     - 142.56 to 274.27
     - 32.67 to 139.05
     -
   * - ``u_lane2``
     - 284.26 to 415.96
     - 32.67 to 139.05
     -
   * - ``u_lane3``
     - 425.95 to 557.66
     - 32.67 to 139.05
     -
   * - south strip
     - 0.43 to 567.70
     - 0.27 to 32.67
     - shifter, fill and drain columns (one under each lane), clock spine
   * - east region
     - 567.70 to 696.38
     - 0.27 to 139.05
     - staging buffers (y = 22.80 to 116.50), transpose, sequencer, scoreboard, issue, AXI4-Lite

Each lane's origin lies on the 0.432 um grid of the M3 and M5 tracks and
the sites, so the channels come out at 9.99 to 10.42 um and the east region
at 128.68 um. The release 1.0 lane keeps its 608.85 x 121.77 um outline,
since its height is set by its bank stack, with the east region at 165.3 um.

Pins:

* ``issue_*``, ``scalar_*``, ``rst_n`` and every ``axil_*`` port on the north
  edge above the east region (343 pins).
* ``clk`` on the north edge above the channel between ``u_lane1`` and
  ``u_lane2`` (x = 279.3 um for the lane of 14,000 um²), see Clocks below.
* ``ld_*`` and ``st_*`` on the south edge below the east region. The 518
  pins take about 75 um at a pitch of three M5 tracks (0.144 um).
* ``scan_en``, ``scan_in`` and ``scan_out`` on the south edge, each lane's
  pair of chains under that lane.

The strip's control and capture registers are fixed in the strip column
under their lane, each below the lane pin that it serves. The floorplan
script pairs them by name, ``strip_NAME`` with the lane pin ``ctl_NAME``, so
the new control fields need no list. A strip register with no such pin is
left to the placer and named in the log.

The top routes signals on M1 to M7. The shifter's horizontal wires run on M6
over the lanes and on M2 and M4 in the strip, and M7 drops from M6 onto the
lanes' pins.

Wiring across the middle channel is the tightest point of the top, because
the shifter, the fills, the drains and the control words all cross the line
between ``u_lane1`` and ``u_lane2``. We estimate it from the data flow:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - group
     - wires (est.)
   * - second rotator half, whole-lane rotation (four 144-bit slices, two each way)
     - 576
   * - first rotator half, up to 15 bytes with enables to the next lane, and the wrap from ``u_lane3`` to ``u_lane0``
     - 270
   * - slice select of block beats, the source slices held in the shifter register to the strip columns of the other half
     - 512
   * - fill data, one 256-bit beat bus from the east region
     - 256
   * - drain capture of bytes 0 to 31 of the row to the low store buffer
     - 256
   * - control words of ``u_lane0`` and ``u_lane1`` (81 bits each) and the shared operation fields (76 bits)
     - 238
   * - scalar result from the strip under ``u_lane0``, probes and conflict pulses
     - 70
   * - total
     - 2,178

At 139.3 um the horizontal tracks across that line are about 2,170 on M6
over the full height (64 nm pitch) and about 1,270 on M2 and M4 in the strip,
3,440 in all. The demand is therefore about 63% of the tracks before the
power vias and the strip's own cell wiring take their share. The router's
congestion report over the channels is the measured figure.

As built
--------

The layout moved from the estimates above in three places, each for a reason
found in a run (records in ``runs/``):

* The lane is 100.66 x 88.83 um (8,941.3 um²). Four collector entries, the
  value nearest the planned cell count, were set at the first synthesis. The
  masked ``ZIP`` logic then took the scan cell area to 3,098.0 um² and the
  outline to 103.14 x 88.83 um, over the die-area goal, so the lane is now
  synthesized at high effort (``tools/``), which gives 2,983.5 um² of scan
  cells at 52.03%. The top keeps the default effort: its netlist at high
  effort left 9,376 router violations under ``u_lane2`` after the stage's
  reroute rounds, where the default routes clean. The two stacked banks
  stand two M4 tracks apart, since the upper bank's first pin otherwise
  sits within wide-metal spacing of the lower bank's blockage.
* The south strip is 120 rows (32.4 um), not 14 um. The rotator, the strip
  registers, the fill and capture paths and the access to 4 x 453 lane pins
  overflowed global routing at 14, 19 and 21.6 um; at 32.4 um the top routes
  with no violation. At 5:1 the outline then is 608.85 x 121.77 um.
* The east region is 161.19 um wide. The store buffer column stands 40 um
  east of the load column rather than at the east edge, so that the capture
  register's paths to the store buffers stay short; pins still face the
  channel between the columns, which holds the transpose datapath.

* Every top port has a buffer of its own at its pin, added after the place
  stage's first repair (buffering every port before repair cost 82 ps of
  setup after routing).
* The top's scan chains enter their lane first, as the RTL wires them, and
  end on the top's own flops.
* At ``829a8a2`` flat timing at SS read the latest register clock 351.2 ps
  after ``clk`` (late, with the 5% derate), and the ECO stage's resizing of
  clock leaves brought it to 349.8 ps. Since then the lane's tree copies its
  clock gates to their register clusters, which cut the lane's own insertion
  from 203.4 to 167.6 ps, and the ECO stage no longer resizes leaves, since
  on the new netlist that left a hold miss. The top's gated register groups
  now set the latest arrival: at ``418de79`` flat timing reads 366.3 ps and
  39.9 ps of strip-to-lane skew at SS, over both bounds (listed in the
  sign-off's pending items, record ``runs/signoff_closure.rst``).
* The routed top passes through an ECO stage. Both modes hold ``scan_en``
  constant, so the flow's timer sees no transitions on its tree, and hold
  repair had left weak delay buffers on it; the ECO stage counts and mends
  slew with ``scan_en`` free.

The power feed points follow the outline as built. ``clk`` enters above the
channel between ``u_lane1`` and ``u_lane2`` (x = 219.1 um), the channel nearest
the middle of the lanes' clock pins.

Clocks
------

``clk`` (943 ps) is the only clock input. Its pin drops through the channel
between ``u_lane1`` and ``u_lane2`` to a spine in the south strip, which
feeds the lanes' ``clk`` pins in the middle of their south edges, the strip
columns and the east region. The floorplan script takes the channel nearest
the middle of the four lane clock pins. For the lane of 14,000 um² we
compared the two channels nearest the middle of the outline by the spine's
branch lengths:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - pin above
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - east region
   * - x = 279.3 um
     - 207.8 um
     - 65.7 um
     - 76.0 um
     - 217.7 um
     - 288.4 to 417.1 um
   * - x = 421.0 um
     - 349.5 um
     - 207.4 um
     - 65.7 um
     - 76.0 um
     - 146.7 to 275.4 um

The lanes add about 200 ps behind their pins and the east region adds only
its gates, so the lane branches set the depth of the tree. At x = 279.3 um
the farthest lane pin is 218 um away along the spine, against 350 um at the
other channel, and the four lanes lie nearly symmetric about the pin, which
is where the skew window applies. The east region is balanced by delay.
With the 1.0 outline, the pin over the other channel made the tree a level
deeper (trial t20 of Clock insertion margin at the top, section Trials at
418de79).

* Insertion delay is at most 445 ps at SS from ``clk`` to any register,
  late arrivals with the 5% derate.
* The lanes' port registers are clocked at most 60 ps before and at most
  20 ps after the top's shifter, strip, capture and fill registers (mid
  arrivals, at SS and FF). The sign-off clock check separately holds every
  level's port registers within 5% of the period (47 ps) of their mean
  arrival.
* The top's spine is balanced to the lanes' insertion delay, which the
  project's flat timing across the hierarchy measures.

``axi_clk`` comes from the clock gate in ``vpu_clock_divider``, which is
placed in the east region next to the AXI4-Lite slave. A register on ``clk``
samples ``axil_clk_en`` and drives the gate's enable. The constraints declare
``axi_clk`` as a generated clock on the gate's output with the edges 1, 2 and
5 of ``clk``, so it rises on every other ``clk`` edge and its period is
1,886 ps. That is 1 ps tighter than the locked 1,887 ps. With ``axil_clk_en``
driven as the interface note requires (section The AXI4-Lite clock),
``axi_clk`` rises on the same ``clk`` edges as the fabric's AXI clock. Paths
between ``clk`` and ``axi_clk`` are synchronous and have one ``clk`` period
in either direction, because every ``axi_clk`` edge is a ``clk`` edge. There
are no synchronizers.

In ``shift`` the scan clock enters on ``clk`` at 10 ns. ``scan_en`` drives the
test enable of every clock gate, the divider's included, so every flop of
both domains shifts at 100 MHz. Each lane has four chains, and the top joins
its own flops and the sixteen lane chains into eight chains of about equal
length.

Clock budgets
~~~~~~~~~~~~~

The earlier bounds (350 ps of insertion, 30 ps between the strip and the
lanes' port registers) were set for an outline of about 510 um and were
missed at 609 um after 21 clock-stage trials. We derive both again for the
release 1.1 outline of 696.6 x 139.3 um, from what the top's tree must reach
and from what the shifter's port-register paths can give up. Every figure
of the 1.0 build below is from flat timing on the sign-off netlists and
parasitics of runs 41 and 42 (build of ``39eedb4``), run again with the
flat-timing script that prints the shares and the worst port-register
paths, unless a clock stage is named. The lines used are kept in
``runs/clock_budget_39eedb4.txt``.

Insertion. The latest register sits behind two trees in series: the top's
tree up to a lane's ``clk`` pin and the lane's own tree behind it. We split
the budget between the two levels as the static drop is split, a share for
each, and keep the 15 ps margin outside both shares, so that each clock
stage aims at its share and leaves the margin unspent.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - part
     - 1.0 outline (609 um)
     - 697 um
     - derivation
   * - top's tree to the lanes' ``clk`` pins
     - 152.1 to 170.3 ps (the top's clock stage, run 40: 172.1 ps before derate)
     - 210 ps
     - the farthest branch grows from 264 to 324 um (the drop down the channel from 89 to 107 um, the run along the spine from 174 to 218 um), taken in proportion
   * - lane's tree, ``clk`` pin to latest register
     - 177.8 to 197.7 ps (the lane's clock stage, run 40: 177.6 to 190.1 ps before derate)
     - 220 ps
     - a judgment, not a derivation: 2.2 times the registers and 25% longer sides add fanout and wire to the upper levels, less than one more level of 25 to 40 ps (up to 238 ps by that argument)
   * - margin
     -
     - 15 ps
     -
   * - insertion limit
     - 374.1 ps measured
     - 445 ps
     -

The chip's clock tree must balance the block against 445 ps at SS, not
350 ps. A larger insertion also widens the derate between the top's and the
lanes' registers, which the window below allows for.

Skew window. A lane port register clocked after the top's register costs
C4 (lane to shifter register) its setup and C5 (shifter register to lane)
its hold. One clocked before it costs C5 its setup and C4 its hold. For the
worst path of each we correct the slack by the measured difference of mid
arrivals to get the slack at equal clocks, take from the setup slack what
the new outline adds, and bound the lanes' clock by what is left:

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 12 10 10 12

   * - worst path at ``39eedb4``
     - check
     - slack
     - lane register after the top's
     - at equal clocks
     - 697 um (est.)
     - bound on the lane
   * - C4, ``u_lane3`` ``shf_out[64]`` to ``u_shifter.g_column[0].data_q[0]``
     - setup, SS
     - +49.1
     - +2.9
     - 52.0
     - 20.0
     - 20 ps after
   * - C5, ``u_shifter.lane_step_q[1]`` to ``u_lane0`` ``c6_shf_in[71]``
     - setup, SS
     - +69.1
     - -24.4
     - 93.5
     - 61.5
     - 61 ps before
   * - C4, ``u_lane1`` ``shf_out_be[15]`` to ``u_shifter.g_column[2].be_q[0]``
     - hold, FF
     - +72.9
     - -18.6
     - 91.5
     - 91.5
     - 91 ps before
   * - C5, ``u_shifter.g_column[2].data_q[123]`` to ``u_lane2`` ``c6_shf_in[123]``
     - hold, FF
     - +99.2
     - -0.9
     - 98.3
     - 98.3
     - 98 ps after

The new outline costs the setup paths 32 ps. The shifter register stays
near the middle of the strip, and the farthest lane port lies about 1.5 lane
pitches from it, so its wire grows by 47 um as the pitch grows from 110.7 to
141.7 um. At 60 ps per 105 um of repeated M6 that is 27 ps, and the later
clocks add about 5 ps of derate on the paths' own branches of the tree. A
longer wire only adds to the hold slack, so the hold figures stay. Setup
binds on both sides, so lane port registers may be clocked at most
60 ps before and at most 20 ps after the strip registers. The window is
wider than the old 30 ps on the early side and narrower on the late side.
The 1.0 build reads 40.3 ps early and 15.4 ps late at SS (36.1 and 18.6 ps
at FF), inside it.

The window rests on three conditions, and flat timing's setup and hold
checks on the routed levels, not the window, decide whether the ports are
met:

* The C4 estimate is for a rotator wire repeated at the plan's rate. The
  1.0 path spends 440 ps in slew repeaters over about 200 um, since repair
  had no setup miss to mend there, so the routed figure must be read
  before the window is taken as met.
* The fill register feeds two lanes two pitches apart. At ``39eedb4`` the
  placer put the worst one at x = 431 um, 400 um from ``u_lane0``
  (``fill_c_q[42]``, +67.2 ps at SS with the lane 15.9 ps early). Left
  there, the new outline adds about 125 um of wire (71 ps) to that path,
  which would bound the early side at about 7 ps. The window assumes that
  the fill registers stand over the strip between their two lanes.

* The C4 growth of 47 um is for the cited path, which starts just east of
  a lane's middle pin group. The far bytes (byte 15 of ``u_lane3``, with
  the byte-rotate wrap into column 0, and byte 0 of ``u_lane0``) grow by
  about 62 um, 35 ps with 5 ps of derate. The 1.0 records list no far-byte
  C4 path under 60 ps at equal clocks, so the late side holds only if that
  stays true on the new outline.

The control words (C0) have 522 ps of setup at SS and do not bind. Their
hold at FF (45.2 ps, ``c1_scalar[26]`` of ``u_lane3``) was read with the
lanes 3 to 36 ps early against the strip control registers. At equal clocks
it is 9 to 42 ps, and with the lanes 20 ps late it can fall to -11 ps. The
control registers stand under their lane pins, so these are short paths,
and the top's hold repair mends them with delay cells as it does the macro
inputs. The late side therefore costs hold buffers on the control words,
not a limit, and we keep it at 20 ps from C4 setup.

Each level's clock stage must meet its figure on its own estimate (SS,
late arrivals with the derate), and flat timing on the routed levels holds
the limit and the window:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - where
     - figure
     - budget
   * - lane clock stage
     - latest register behind the lane's ``clk`` pin
     - 220 ps
   * - top clock stage
     - latest ``clk`` pin of a lane
     - 210 ps
   * - top clock stage
     - latest register of the top's own
     - 430 ps
   * - flat timing
     - any register
     - 445 ps
   * - flat timing
     - lanes' port registers against the strip registers
     - 60 ps before, 20 ps after

The numbers stand once in the flow's settings, which both clock stages and
flat timing read. The clock stages report their figures and go on, and
flat timing fails on a miss. On the 1.0 netlists the top's clock stage read
the lanes' pins 20 to 30 ps later than flat timing and its latest register
about 10 ps later, while the lane's clock stage read within 2 ps of flat
timing, so a top stage that meets its shares leaves more than the margin.

The tree builder balances the strip and the lanes' ``clk`` pins at one
corner, while the window must hold at SS and FF. One set of RC rules serves
both corners, so a gated strip branch made mostly of cells arrives early at
FF against a lane port register behind its pin: from SS to FF such a branch
speeds up by about 1.67 and a lane port register by 1.52, and on the release
1.1 build the window's late side read 19.0 ps at SS but 25.3 ps at FF. The
top's tree is therefore built to the lanes' port registers at both corners:

* Each corner's view of the lane states its port registers' clock arrival
  behind the ``clk`` pin (count, mean, earliest and latest), written in the
  same single-corner session as the timing view. On the release 1.2 lane
  these are 175.1 ps (170.2 to 181.1) at SS and 106.2 ps (103.8 to 110.4)
  at FF.
* After the tree is built, the clock stage reads, at both corners, the lanes'
  ``clk`` pin arrivals plus that insertion, and every strip register's
  arrival. Strip registers are grouped by the clock gate above them, through
  the tree's buffers, or by their leaf net where no gate is above them.
* A gated branch whose earliest register lets a lane port register come
  more than 10 ps after it, at either corner, by at least 3 ps more, gets one
  delay buffer in front of its clock gate's clock pin, which moves the whole
  branch, where its latest register at SS keeps the early aim with 30 ps
  more. A branch that cannot take it whole, and every ungated register, is
  judged by leaf net in the same way, and a leaf net gets its buffer in
  front of it. Up to two such rounds run on placement estimates, ahead of
  the stage's repairs.
* The balance stage after the top's ECO repeats one round on extracted
  wires, repairs the hold that a delayed branch costs on the paths into it,
  routes only the changed nets, and reads the window again.

The aims (10 ps late, 50 ps early) keep 10 ps of each side of the window
for the difference between the stages' estimates and flat timing. A group
is delayed from 13 ps late, so 7 ps of the late side stay in reserve. A
delay buffer adds about 22 ps at SS into a register cluster and 28 ps into a
large clock gate, so a group is delayed only where 30 ps of the early side
are left. The stages report each side against its aim, and flat timing
holds the limits. Every point is found by timing and by the netlist's structure, so a new
netlist needs no edit of the clock scripts (``runs/strip_window_1.2.rst``).

Power
-----

The supply nets are ``VDD`` and ``VSS``.

* Lane: M1 and M2 rails along the rows, and M5 straps across the rows and
  the macros' M4 supply stripes. The M5 straps are the lane's supply pins.
* Top: M1 and M2 rails and M5 straps in the strip, the channels and the east
  region, and M8 and M9 straps over the whole outline, with stacked vias from
  M8 down to the lanes' M5 straps. M8 straps are 1.8 um wide, and one
  VSS-VDD pair of them straddles the lanes' middle line. Their pitch is the
  lane height over an odd number, the one nearest 10 um, so that the lanes'
  lower edge falls halfway between two pairs (9.67 um for the lane of
  14,000 um², 9.87 um for the 1.0 lane). M9 straps are 1.6 um wide with one
  of each net every 6.25 um. Every stack keeps to four cut rows, so that M6
  keeps its tracks over the lanes and in the strip, and under the middle
  pair each crossing of a lane strap gets three of them, since the sign-off's
  drop analysis draws a hardened block's current from the middle of each of
  its supply straps. Over the east region every layer from M5 to M9 is
  strapped.

The static drop is at most 3% of the supply per rail in total. The drops of
the two levels add along the path from a bump to a cell in a lane, so we
share the limit out:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 30 24

   * - level
     - share
     - at 0.70 V
     - macro power
     - macro density
   * - lane
     - 0.5%
     - 3.5 mV
     - 4 x 3 mW = 12 mW per lane
     - 0.86 W/mm² over 131.7 x 106.4 um
   * - top
     - 2.5%
     - 17.5 mV
     - 4 x 5 mW = 20 mW in the east region
     - 1.1 W/mm² over 128.7 x 139.3 um

Each rail's bumps are on a 50 um pitch with 16 um pads: VDD pads centred at
x = 25 + 50k um and VSS pads at x = 50 + 50k um, in rows every 50 um from
y = 25 um. Over the 696.6 x 139.3 um outline that is fourteen VDD and
thirteen VSS columns in three rows (y = 25, 75 and 125 um), where the
608.85 x 121.77 um outline of release 1.0 had twelve of each in two rows.
The grid script finds the pads that fit the outline. A pad feeds every M9 strap that it covers
(three of its net), so the sign-off is given feed points every 4 um along the
M9 straps under each pad and not one point per bump. The lanes have no feed
points of their own and are fed over their M5 pins.

Power on the workload
---------------------

The sign-off figures power at TT on the workload's activity, lanes
included. Release 1.1 drew 177.2 mW: 4 x 32.3 mW of lanes, 20 mW of fixed
staging-buffer figures and 27.9 mW of the top's own cells and staging
buffers. The macros count twice in that figure, once with the fixed figure
of the limits (68 mW over all levels, which nothing moves) and once with
their Liberty view on the simulated activity (60.5 mW). The Liberty part is
almost all clock pin energy, drawn in every clocked cycle, while the
workload enables a bank in 31% of cycles and a staging buffer in 8 to 27%
(``runs/recovery_measure_1.1.rst``).

Release 1.2 recovers power and cells with the function, the bench figures
and the outlines unchanged. Each lever comes from the power and cell
figures of release 1.1, with its estimate written before the first layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - lever
     - estimate
     - release 1.2 (runs 65 and 68)
   * - each macro's clock gated by its chip enable, in its wrapper
     - -7.9 mW a lane, -9.9 mW at the top
     - lane 32.3 to 24.0 mW; macros' Liberty part 12.1 to 4.2 mW a lane and 12.0 to 2.1 mW at the top
   * - the router's noise cures off at both levels
     - -4 mW and -20,000 cells at the top
     - slew repair 22,295 to 1,206 cells and 4.73 to 0.61 mW at the top
   * - scan links kept under one clock net
     - -8,000 hold buffers at the top
     - hold buffers 10,904 to 4,134 at the top and 4,016 to 1,196 a lane
   * - lane input hold budgets from the top's timing
     - a few hundred lane hold buffers
     - included in the lane's hold count above
   * - SLVT back to LVT where slack allows
     - under 0.3 mW (all logic leakage is 0.60 mW at TT)
     - not run

The top draws 131.8 mW on the workload against 177.2 mW, 25.6% less, and
its layout adds 16,422 cells against 42,544.

The strip's columns, capture and fill registers are gated already. The
power report of the first release 1.2 build shows 1,836 registers at the
top that hold through an enable mux rather than a clock gate, drawing 2.4
mW together (984 in the sequencer at 1.34 mW, 394 in the AXI4-Lite slave,
266 in the issue unit, 109 in the scoreboard, 83 in the transpose), and none
in the lanes. Gating them would save under about 1 mW, and whether each
enable comes from a register was not checked, so register clock gating is
not extended in release 1.2. The
staging buffers' enables come straight from registers. A bank's enable is
a decode of the control port registers and the bank write register a few
gates deep, which its clock gate's latch takes in the low phase before the
rising edge.

The top's own logic, clock and wire draw 13.7 mW in release 1.2 against
15.9 mW. The rest of its saving is in the staging buffers and the lanes.

Timing budgets
--------------

Port budgets are the locked ones. They are external delays counted from the
mean clock arrival at the port registers, with hold budgets of 0, drivers of
``BUFx4_ASAP7_75t_L`` and loads of 4 fF at every port. The time left inside
is the period less the budget and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 16 18 20

   * - ports
     - clock
     - budget
     - left inside
   * - ``issue_*``, ``scalar_*``, ``rst_n``, ``axil_clk_en``
     - ``clk``
     - 350 ps
     - 565 ps
   * - ``ld_*``, ``st_*``
     - ``clk``
     - 470 ps
     - 445 ps
   * - ``axil_aresetn`` and the AXI4-Lite channels
     - ``axi_clk``
     - 850 ps
     - 1,008 ps
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - ``clk``
     - 3.0 ns
     - 6.97 ns

Every lane data and control port is registered inside the lane, so the lane keeps a small
share of each crossing and the top the rest. The lane's own port budgets are
set in its constraints from the top's placed timing. Its input hold budgets
are derived the same way: the earliest data at a lane pin on the routed top
at FF, counted from the clock at the launching register
(``scripts/boundary_hold.tcl``), less the window's late side of 20 ps,
since a lane port register may be clocked that much after a strip register.
On the release 1.1 top that was 22.0 ps for the control words and 33.9 ps
for ``shf_in``, which gives hold budgets of 0 and 10 ps. The control words'
hold buffers, which the lane's repair places at its inputs, therefore stay.
``rst_n`` comes from the lane reset copy, which is no strip register, so the
window does not bound its clock and its hold budget stays 0.

The long paths inside are the bank read into the collectors (C2) and the
two rotator halves (C4 and C5) of the specification, section Pipeline. The
shifter register stands near the middle of the strip, so each rotator half
runs between it and a lane port, at most about 260 um of repeated M6 wire
at the release 1.1 outline (the far bytes of ``u_lane0`` and ``u_lane3``).
One lane pitch of the 1.0 outline (110.7 um) with a ``BUFx4`` driving it
costs about 60 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - path
     - parts
     - total (est.)
   * - C2, bank read into the collectors
     - macro clock-to-output 218 ps, 240 ps with the 10% typical-view derate, pair and bypass muxes and the fanout to the collector entries 90 ps, 20 ps of wire from the bank pins, 25 ps setup
     - 375 ps
   * - C4, ``shf_out`` to the shifter register
     - 70 ps clock-to-output, 120 ps for the byte rotation (four mux levels), 150 ps for 260 um of wire, 25 ps setup
     - 365 ps
   * - C5, shifter register to ``shf_in``
     - 70 ps clock-to-output, 60 ps for the lane select and fill mux, 150 ps for 260 um of wire, 25 ps setup
     - 305 ps

The period less the setup uncertainty leaves 915 ps, and the 5% derate costs
about 20 ps on each of these paths. The margin is what the router's detours
around the congested channels and the repair's repeaters may use up. On the
1.0 build they used most of it: the worst C4 path took 796 ps from the lane
register's clock pin to the shifter register's input, 440 ps of it in a
chain of slew repeaters over about 200 um, and met setup by 49.1 ps at SS
(section Clocks, Clock budgets). The control words, the fills and the drains
cross up to about 570 um from the east region, but no latency bound applies
to them. The control words and the drain capture are registered in the strip
column under each lane, and C0 starts from that register. The fill register
holds a 256-bit beat for two lanes two pitches apart and must stand over the
strip between them.

* Placed timing at SS, with scan flops, clock gates, 5% OCV and the 28 ps
  setup uncertainty, must come within 5% of 943 ps (WNS of -47 ps or better)
  before the first full pass.
* Hold has 8 ps of uncertainty and is checked at FF as well as SS. The
  macros' 50 ps of hold is met by the hold buffers counted above.
* LVT is the base flavour, for flops and clock buffers among others. SLVT
  may be at most 32% of the cells, counted by the project's script on the
  final netlist.

Cycle count ECO (release 1.3)
-----------------------------

Release 1.3 widens ``CYCLES`` to a 64-bit count with a high word at 0x03C,
both words writable (interface note, section The 64-bit cycle count;
specification, section Counters). The change is late, so it is made as an
ECO on release 1.2's routed top, as a block owner changes a frozen database:

* Release 1.2's RTL, testbench and flow scripts stay as they are, so ``make``
  rebuilds release 1.2's top. Before the ECO runs, ``make`` compares the
  rebuilt top with release 1.2's fingerprint (``eco/fingerprint.py``,
  ``eco/vpu_top_1.2.fingerprint``: the sorted cells with masters and places,
  and the cell and net counts).
* The RTL and bench change is one patch, ``eco/cycle_count.patch``, which
  ``make`` applies to a copy of ``rtl/`` and ``tb/`` in
  ``build/vpu_top_eco/src``. The patched top is synthesized with the same
  script; that netlist is the ECO's reference.
* The ECO stage (``eco/cycle_count.tcl``) reads the top after its balance
  stage. New registers are those of the patched synthesis that the start
  lacks, and their D cones are copied back to registers and ports
  (``eco/patch_plan.py``), matched by register name. The read mux, write
  decode and responses of release 1.2 stay. Small cut-point logic
  (``eco/cycle_count_cut_points.v``, bound by
  ``eco/cycle_count_cut_points.bind``) sits at the D pins of ``rdata_q``,
  ``rresp_q[1]``, ``bresp_q[1]`` and the low word, found from those pins, and
  takes the old next state as one input: the read data ORs in the snapshot
  at 0x03C, the responses drop their error at the new addresses, and the low
  word takes a written value in place of its count.
* New cells start at the mean place of the start cells that they connect to
  and are legalized into free sites with every start cell locked. The fill
  around them is lifted first and put back wherever no cell took its sites.
  A new register joins the leaf net of the nearest start register of its
  clock, with at most six new sinks a leaf net, so the clock tree keeps its
  cells and places.
* The changed nets are routed again incrementally, and timing is judged at
  global route before any repair. Setup, hold and slew are then repaired
  with every start cell and every unchanged start net held, in the
  functional mode and, for hold, also in the shift mode, since shift mode
  times the AXI inputs against the mean clock arrival rather than
  ``axi_clk``'s.
* The 68 new registers are scan flops, appended to the chain whose last
  register lies nearest to them, ahead of its tail cell, a clock net at a
  time. The ECO writes its own chain table, and the scan shift simulation
  and the floorplan check read it.
* ``signoff/vpu_top_eco.toml`` signs the ECO'd top off with the same locked
  limits, against the patched RTL and its synthesis. Its ``[frozen]`` table
  keeps the start's ports, pins, pin order, outline, placement and clock tree,
  with the new registers as the only new clock sinks, and its goals allow at
  most 900 cells added and no start cell moved. The lane is not touched.

A formal proof of the patched slave (``tests/formal/cycle_count``) covers the
64-bit count, the word loads, the snapshot and the responses from any state,
on SBY with z3, and fails on a copy with the carry taken out of bit 30. The
equivalence check of the sign-off proves the ECO's netlist equal to the
patched synthesis, and so the proof and the bench hold for the gates.

Release 1.4 changes the sequencer and scoreboard (specification, section
Chaining), which no small ECO can carry, so the top is laid out again by the
flow from RTL that holds the cycle count, and the sign-off judges it with
``signoff/vpu_top.toml``. The ECO's files stay in ``eco/`` and run at
release 1.3 (``31f94d3``). The proof now reads ``rtl/vpu_axil.v``.

Release 1.5 changes the scoreboard's row rule again (specification, section
Chaining), and the top is again laid out by the flow from RTL; the lane is
not touched.

Release 1.6 keeps the last two writing passes as producers in the
scoreboard (specification, section Chaining), and the top is again laid out
by the flow from RTL; the lane is not touched.

Verification
------------

The specification and a reference model come before the RTL. The model is
transaction-level for register contents and gives each operation's
cycle-by-cycle schedule per lane, which its checks walk.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - model check
     - what it shows
   * - map
     - the 32 x 16 rows of a lane map one to one onto (pair, address), and the four banks hold exactly 65,536 bits
   * - bank rule
     - cycle by cycle, every read in a cycle of parity p is of pair p, a lane does at most one read and one write a cycle, and no commit reaches a held bank write register, over nf 1 to 8, widths 8 to 64, ZIP and UNZIP, passes of 1 to 16 rows, masked passes, classes 1 to 3, and pairs of passes with every idle gap from 0 to 9 cycles starting on either parity
   * - gather correctness
     - the ZIP and UNZIP schedules, executed byte by byte, give the model's result, and every byte of a body element is delivered once
   * - order
     - no pass writes a row before its last read of it, and no read is issued before the producer's C7 (the bank-write bypass covers it from there)
   * - collectors
     - with one entry per port, no operand is overwritten before the fire that uses it
   * - rates
     - every straight and gather pass has a beat in every cycle from its first beat to its last, and the useful share of each gather pass is reported

Each check is also run on a bad input that it must reject.

The self-checking testbench is written from the specification by another
engineer than the RTL's author. It runs in Verilator under sign-off, never
looks inside the DUT and tests the lanes where they stand.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - workload
     - the sustained workload (segmented loads of 2 to 8 fields at widths 8 to 64, ZIP and UNZIP, strip-mined with a short last operation, mixed with stores). It prints ``shifter_bits_per_cycle``, ``bank_stalls``, ``rotate_latency`` and ``chain_latency`` from the counters and gives the activity for power.
   * - rows
     - all 16 rows of every register in every lane written and read back, and a ``MOVE`` that must not write row 1 over row 0
   * - chain
     - a ``STORE`` and a ``MVXS`` chained behind a ``MOVE``, and a one-row dependent ``MOVE`` and ALU operation, with ``CHAIN_LAT`` at most 6
   * - alu
     - ``ALU_VV`` and ``ALU_VX`` at every width and function, masked and unmasked, with ``BANK_STALLS`` at 0
   * - masked
     - masked and tail-undisturbed segmented loads at nf 2, 3 and 8, masked ``UNZIP`` keeping masked-off elements, vl = 0 and vstart > 0
   * - gaps
     - independent operations with idle gaps of 0 to 9 cycles between them, with ``BANK_STALLS`` at 0
   * - store
     - segmented stores at nf 2 to 8, with the memory image checked and the source registers read back unchanged
   * - reset_core
     - ``rst_n`` alone at its minimum length in mid-issue, mid-load, mid-store and mid-AXI transfer, both resets together, and an operation in the first cycle after reset
   * - reset_axi
     - ``axil_aresetn`` alone at its minimum length in each cycle of an AXI read and write, and an access in the first AXI cycle after it
   * - axi
     - every register's reset value and access rule, channel orderings, a write and a read at the same edge, and ``CLEAR``, with the fabric's AXI clock generated by the bench. From release 1.3 also the 64-bit count: the carry and the wrap from preloaded counts, snapshots across ``CLEAR``, resets and carries, a read and a ``CLEAR`` at one edge, ``CTRL`` bit 0 low at the carry, partial strobes, writes on a carry edge and reads of 0x040
   * - errors
     - every refused operation and a load with an early and with a missing ``ld_last``, counted in ``ERRORS``
   * - random
     - a random mix of every operation checked against the model

The shifter figure counts beats, and every cycle of a gather step is a beat
(the specification, section Latency probes). The figure is therefore 512 for
every pass of the sustained workload. The useful data rate of a gather pass
is lower. A step delivers one 512-bit row in 8K cycles (K = ceil(nf / 4)),
which is 64 bits a cycle up to nf = 4 and 32 bits a cycle above. The bench
prints it as ``shifter_useful_bits_per_cycle``. A separate short test checks
the two latency probes against the pipeline registers.

Sign-off is the installed ``signoff`` command, run on
``signoff/vpu_lane.toml`` and then on ``signoff/vpu_top.toml``. Release
1.3's ECO'd top was judged by ``signoff/vpu_top_eco.toml``. At the top
it also holds the bench figures to their goals: ``shifter_bits_per_cycle`` at
least 512, ``bank_stalls`` 0, ``rotate_latency`` at most 4 and
``chain_latency`` at most 6.

* CI runs ``signoff run --only lock,design,bench`` on every landing, with
  mutants from the first landing whose bench passes and coverage from RTL
  freeze. It runs the flow through global placement of the lane, proves that
  placement's netlist equal to the RTL and runs ``signoff run --early`` on
  each level. The project's floorplan check then holds the placed design to
  the utilization, keep-outs, pin sides, macro orientations, chains and
  routing layers above.
* ``make signoff`` rebuilds both levels from a clean checkout to GDS and runs
  the command and the project's own scripts: a scan shift simulation through
  every chain, a short four-state simulation in which no control output is
  unknown after reset, flat timing across the hierarchy, the SLVT share and
  the check that no netlist contains the withdrawn shape.
* A miss stands in ``signoff/pending`` with its figure until it is closed.
  The design is signed off when one such run gives SIGNOFF PASS at both
  levels and those scripts pass.
