Edenton-VPU integration notes
=============================

``vpu_top`` is a hard block of 704.7 x 140.9 um, placed between the scalar
core to the north and the L2 slice with the load-store unit to the south. It
runs on the core clock at 943 ps, makes its own AXI4-Lite clock from it, and
holds its own power grid up to M9. The meaning of every port and register is
in the interface note. These notes give what the chip must provide around
the block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 42 18 12 14

   * - group
     - ports
     - edge
     - clock
     - budget
   * - clock
     - ``clk``
     - north, x = 283.8 um
     -
     -
   * - reset
     - ``rst_n``
     - north
     - ``clk``
     - 350 ps
   * - issue
     - ``issue_valid``, ``issue_ready``, ``issue_op[95:0]``, ``issue_done_valid``, ``issue_done_tag[4:0]``
     - north
     - ``clk``
     - 350 ps
   * - scalar
     - ``scalar_opnd[63:0]``, ``scalar_wb_valid``, ``scalar_wb_ready``, ``scalar_wb_data[63:0]``
     - north
     - ``clk``
     - 350 ps
   * - AXI clock enable
     - ``axil_clk_en``
     - north
     - ``clk``
     - 350 ps
   * - AXI4-Lite
     - ``axil_aresetn`` and the AW, W, B, AR and R channels
     - north
     - ``axi_clk``
     - 850 ps of 1,886 ps
   * - load
     - ``ld_valid``, ``ld_ready``, ``ld_data[255:0]``, ``ld_last``
     - south
     - ``clk``
     - 470 ps
   * - store
     - ``st_valid``, ``st_ready``, ``st_data[255:0]``, ``st_last``
     - south
     - ``clk``
     - 470 ps
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``clk`` in shift
     - 3.0 ns of 10 ns

The north pins lie above the east region (x = 577 to 705 um) and the load and
store pins below it (``ld_data`` at x = 601.6 to 615.2 um, ``st_data`` at
617.1 to 676.6 um). The scan pins are on the south edge west of the load and
store pins.

Budgets are the external delays that the block allows on each side, input
and output alike, counted from the mean clock arrival at its port registers.
Hold budgets are 0. The block was timed with a ``BUFx4_ASAP7_75t_L`` driving
each input and 4 fF on each output.

Clocks
------

``clk`` is the only clock input. Release 1.1 derives the clock budgets again
for its outline (the plan, section Clocks): an insertion delay of at most
445 ps at SS inside the block (210 ps in the top's tree to the lanes' clock
pins, 220 ps in a lane's own tree, 15 ps of margin), and the lanes' port
registers clocked from 60 ps before to 20 ps after the strip registers.
The chip's clock tree balances the block against its insertion as built,
which the block's Liberty view carries. The figures of the release build are
in the README.

Inside the block, the top's tree reaches the lanes' clock pins at up to
204.1 ps at SS, and a lane's own tree reaches its latest register 203.9 ps
behind its pin (flat timing of release 1.2). Each lane's views state its
port registers' clock insertion behind the pin, 175.1 ps at SS (170.2 to
181.1) and 106.2 ps at FF (103.8 to 110.4), and the top builds its strip's
clock to that at both corners. A lane used elsewhere must be clocked so that
its port registers meet the registers that drive and take its shifter and
control ports within the same window (60 ps early, 20 ps late).

``axi_clk`` is ``clk`` gated by a clock gate whose enable register samples
``axil_clk_en``. The chip's clock controller drives ``axil_clk_en`` high in
every other ``clk`` cycle, and the phase matters. If the fabric's AXI clock
rises at the ``clk`` edges E(2k), ``axil_clk_en`` must be high when sampled at
E(2k-1), which means it is launched at E(2k-2), two cycles ahead of the AXI
edge it enables. ``axi_clk`` then rises at E(2k) with the fabric's clock.

Note that the ACLKEN convention, with the enable high in the cycle just
before the AXI edge, is one cycle late for this block. It puts ``axi_clk`` in
antiphase with the fabric, and the AXI4-Lite ports then have 943 ps where the
block's constraints assume 1,886 ps. The block's own timing can't show this,
because the phase of ``axil_clk_en`` is not in its constraints, so the chip's
simulation must drive the AXI4-Lite ports from the fabric's own clock.

``axil_clk_en`` must keep toggling whenever the AXI domain is to work or be
reset. With it held low, ``axi_clk`` stops and ``axil_aresetn`` is not seen.
In shift mode ``scan_en`` turns every clock gate on, so ``axil_clk_en`` does
not matter there.

Resets
------

Both resets are synchronous and active low. Each is registered in the block
and takes effect one edge after it is sampled.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 52

   * - reset
     - sampled on
     - minimum
     - effect
   * - ``rst_n``
     - ``clk``
     - 2 ``clk`` cycles
     - From the cycle after the first low sample, ``issue_ready``, ``issue_done_valid``, ``scalar_wb_valid``, ``ld_ready`` and ``st_valid`` are low. At the next edge the core domain resets: issue buffer, sequencer, scoreboard, lane pipelines, staging buffer pointers, scalar result, counters and probes. The vector registers and mask buffers keep their contents. ``issue_ready`` is high in the cycle after the first high sample.
   * - ``axil_aresetn``
     - ``axi_clk``
     - 2 ``axi_clk`` cycles (4 ``clk`` cycles)
     - From the next AXI cycle the AXI ready and valid outputs are low. At the next AXI edge ``CTRL`` and ``SCRATCH`` return to their reset values and AXI transfers in progress are dropped. Counting follows ``CTRL`` bit 0, which is 1 after reset.

Each reset alone leaves the other domain running. During ``rst_n`` the AXI
slave goes on working and the counters read 0. During ``axil_aresetn`` the
core domain goes on executing. Asserted together, both must be held for
their own minimum, so 4 ``clk`` cycles cover both, and they may be released
in either order.

A transfer at the edge that samples ``rst_n`` low is void on both sides. The
chip must therefore reset the core's issue stage and the load-store unit's
vector ports from the same ``rst_n``, at the same edge, or a beat taken at
that edge is lost on one side only.

Issue stage
-----------

* Operations complete in issue order. ``issue_done_valid`` pulses for one
  cycle with the tag and has no ready, so the core must accept every pulse.
  The block holds up to two operations in its issue buffer, besides one that
  the sequencer has taken from the buffer and decoded ahead and the one that
  executes.
* The source, destination and scratch groups of a ``ZIP``, ``UNZIP``,
  ``LOAD`` or ``STORE`` must not overlap and must lie within v0 to v31, and
  these operations need vstart = 0. ``STORE`` must be unmasked. Other
  operations may name one register as source and destination. An
  operation that breaks a rule changes no register, is counted in
  ``ERRORS`` and still completes with its tag.
* ``LOAD`` and ``STORE`` need a free scratch group of nf registers in the
  ``vt`` field. It holds no defined value afterwards, so the core must treat
  it as overwritten.
* A masked operation uses the mask bits set by the last ``MSET``, which must
  have the same element width.
* Only one ``MVXS`` result is outstanding. The ``MVXS`` completes only after
  the core has taken ``scalar_wb_data``, and later operations wait behind it.
* Chaining of a ``STORE`` or ``MVXS`` behind its producer, and of dependent
  lane operations, needs nothing from the core.

Load-store unit
---------------

* A ``LOAD`` takes ceil(vl x nf x eew / 256) beats in memory order, and
  ``ld_last`` must mark the last of them. Beats carry no tag, so loads must be
  delivered in the order in which the core issued them to the block.
* A refused ``LOAD`` takes no beats, so the load-store unit must send none
  for it.
* ``ld_ready`` is high only while a ``LOAD`` executes and a staging buffer has
  room. Beats offered at other times wait.
* A beat with ``ld_last`` that comes early ends the load, and the bytes not
  received keep the scratch group's old contents. If the last expected beat
  lacks ``ld_last``, the load ends there all the same. Both are counted in
  ``ERRORS``.
* A ``STORE`` sends ceil(vl x nf x eew / 256) beats with ``st_last`` on the
  last one. Bytes of the last beat past the end of the data are zero.
* ``st_valid`` is high only while a store drains, and the block holds each
  beat until it is taken. The ``STORE`` completes when its last beat has been
  taken, so a slow ``st_ready`` holds back every later operation.

Cycle count
-----------

From release 1.3, ``CYCLES`` (0x010) is the low word of a 64-bit cycle count
and ``CYCLES_HI`` (0x03C) its high word, so the count wraps after 552 years
at 1.06 GHz instead of 4.05 s. Both words are read-write, as ``mcycle`` and
``mcycleh`` are. The interface note gives the behaviour and the outcome of
every pair of requests that meet at one edge.

Software reads the count as a pair, ``CYCLES`` first:

.. code-block:: none

   low  = read(0x010)    the high word is copied into a snapshot at this read
   high = read(0x03C)    returns that snapshot

The two words are then one value of the count, whatever happens between the
reads, so no second read of the high word is needed. Another master that
reads ``CYCLES`` between the two reads replaces the snapshot, so masters that
share the count must not interleave their pairs. A core reset between the
reads leaves the pair as it was read, unless the core domain is still in
reset at the ``CYCLES_HI`` read, which then returns 0. An AXI reset between
them clears the snapshot, and ``CYCLES_HI`` reads 0 until the next ``CYCLES``
read. To set the count, software writes both words. Each write takes effect
at the next ``clk`` edge, so a carry can fall between the two writes: write
``CYCLES`` with 0 first, then ``CYCLES_HI``, then ``CYCLES`` with the low
word. Writes to either word return ``OKAY``, and addresses from 0x040 up
stay unmapped.

Hand-off views
--------------

``make signoff`` builds both levels to GDS from a clean checkout, and
``make handoff`` then writes the top's own views from its final database and
collects the views of each level under ``build/handoff/vpu_top/`` and
``build/handoff/vpu_lane/``. None of them is committed. The lane's files
have the same names with ``vpu_lane``.

Each file is made by ``make handoff`` from the lane's final stage or, from
release 1.3, the top's cycle count ECO, and the target fails when one is
missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 36

   * - view
     - file
     - corner or mode
     - made by, and how integration reads it
   * - GDS
     - ``vpu_top.gds``, ``vpu_lane.gds``
     - --
     - top's cycle count ECO with the lanes' GDS merged in (checked to hold the lane's shapes four times); lane's final stage. Streamed in as the block's layout
   * - LEF
     - ``vpu_top.lef``, ``vpu_lane.lef``
     - --
     - views stage of each level: pins, obstructions and supply pins. Read for placement and routing of the parent
   * - Liberty
     - ``vpu_top_SS.lib``, ``_TT.lib``, ``_FF.lib`` and the lane's
     - SS, TT, FF
     - views stage, one session a corner, from extracted wires. Read by the parent's timing as a black box
   * - netlist
     - ``vpu_top.v``, ``vpu_lane.v``
     - --
     - cycle count ECO (top) and final stage (lane), without supply pins and without fill, tap and decap cells. Read by the chip's simulation and timing
   * - netlist with supplies
     - ``vpu_top_pwr.v``, ``vpu_lane_pwr.v``
     - --
     - the same with ``VDD`` and ``VSS`` on every cell, taps and decaps kept, fill left out. Read by the chip's LVS and power checks
   * - SPEF
     - ``vpu_top_SS.spef``, ``_TT.spef``, ``_FF.spef`` and the lane's
     - SS, TT, FF
     - the flow's extraction with the kit's one set of rules, so the three are equal. Read with ``read_spef`` for each instance in flat timing
   * - SDC
     - ``vpu_top_func.sdc``, ``vpu_top_shift.sdc`` and the lane's
     - func, shift
     - the block's constraints by mode, with the port budgets above; they source the sign-off's SDC helpers, which the parent must have

The Liberty views are written from constraints without a driving cell on the
clock port, so that the chip's clock tree is not counted twice.

Crosstalk
---------

The block was routed with the router's crosstalk repair turned off, and its
sign-off has no crosstalk analysis, neither coupling noise nor coupling
delay. Its timing is therefore without coupling, and the chip's analysis
must not assume that the nets below were checked. We measured, on the
routed top of release 1.2, the longest parallel run of each net with a
neighbour on the same layer at minimum pitch (``scripts/parallel_runs.py``,
``runs/coupling_1.2.rst``). The strip data into and out of the lanes and
the control words into them run mostly in the strip under the lanes, where
neighbours run side by side for up to 85.1 um (strip data, M6) and 86.4 um
(control words from the sequencer to the strip, M6). Over the lane
outlines they run for at most 37.8 um. The longest runs in the block are
between north-edge ports over lane 3 on M6 and M7, up to 138.5 um.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - nets
     - count
     - longest run, layer
     - nets over 50 / 100 / 200 um
   * - strip data (``shf_in``, ``shf_out``, byte enables, with buffers)
     - 2,883
     - 85.1 um, M6 (``u_lane0`` ``shf_in[97]`` and ``[101]``)
     - 10 / 0 / 0
   * - control words into the lanes (``ctl_*``, with buffers)
     - 1,671
     - 40.5 um, M4 (``u_lane1`` ``ctl_scalar[29]`` and ``ctl_rd_reg[0]``)
     - 0 / 0 / 0
   * - control words, sequencer to strip
     - 1,735
     - 86.4 um, M6
     - 15 / 0 / 0
   * - other signal nets
     - 38,595
     - 138.5 um, M6 (``issue_op[33]`` and ``[37]``)
     - 86 / 4 / 0

These are lengths only, with no coupling capacitance, timing windows or
noise analysis behind them. The cycle count ECO of release 1.3 routes again
only nets near the AXI slave in the east region, none of these classes.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, and it uses M8 and M9 for its own grid, so the chip routes no signal
over it. The chip's bumps for each rail are on a 50 um pitch with 16 um pads
over the block, and each pad must land on the block's M9 straps under it.
The block's drop figures take VDD pads centred at x = 25 + 50k um and VSS
pads at x = 50 + 50k um, in rows at y = 25, 75 and 125 um of its outline;
each pad then covers three M9 straps of its net. Another bump array needs its
own feed points in the block's sign-off configuration.

The static drop inside the block is at most 3% of the supply per rail from
the bumps to any cell, 2.5% in the top grid and 0.5% inside each lane. The
chip's own drop up to the bumps is outside that share. The macros draw 3 mW
per ``fakeram_256x64`` (48 mW in the four lanes) and 5 mW per
``fakeram7_64x256`` (20 mW in the east region), so the east region is the
densest load on the chip's grid under the block. The block's total power on
the sustained workload is measured by the sign-off power check at TT and
recorded in the run records: 131.8 mW in release 1.2, lanes included,
against 177.2 mW in release 1.1. Every macro is clocked only in cycles that
access it, so its clock pin draws power in those cycles alone (on the
workload a bank is enabled in 31% of cycles, a staging buffer in 8 to 27%).
A chip power estimate that scales the macros' own figures by activity
should use those shares, while the figures above for the grid stay the
limits' fixed ones.
