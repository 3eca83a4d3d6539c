Parallel runs of the lane buses, release 1.2
============================================

The top routes 288 strip data bits into and out of each lane and 157 bits
of control words into each lane, in the strip below the lanes and over them
on M6 and M7 (a lane blocks M1 to M5). The router's noise cures are turned
off in this flow (tools README, section Router options), and the sign-off
has no crosstalk analysis, neither coupling noise nor coupling delay. As a
first measure of what that leaves unchecked, we took the routed top of the
release build (``vpu_top/8_balance.def``, ``bd9d281``) and measured, for
every signal net, the longest parallel run with a neighbouring signal net
on the same layer at one pitch::

   python3 scripts/parallel_runs.py build/vpu_top/8_balance.def \
     --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
     --lane-lef build/vpu_lane/views/vpu_lane.lef

The full report is ``coupling_1.2.txt``. The script read the 45,613 nets
and their 624,865 wire segments, and finished in 5.1 s and 238 MB on one
thread.

Method
------

Only wires in the layer's preferred direction count. Two wires run in
parallel where their centre lines lie exactly one pitch apart (0.036 um on
M2 and M3, 0.048 um on M4 and M5, 0.064 um on M6 and M7, from the
technology LEF, at 1,000 DEF units per um) and overlap along their length.
Each net's wires on one track are merged first, so a net is never counted
twice against itself. "Summed" adds up all overlaps of one pair of nets on
one layer; "single" is the longest contiguous overlap. A net's figure is
that of its worst neighbour. The design has no signal wire on M1, M8 or M9
and no wire against the preferred direction, and no two nets overlap on one
track. A brute-force count on M5 and M7 gave the same pair totals.

Net classes
-----------

The classes come from the lane's pin names in its LEF view:

* Strip data: nets at the lanes' ``shf_in``, ``shf_in_be``, ``shf_out`` and
  ``shf_out_be`` pins (1,152 nets), together with every net joined to them
  through buffers and inverters (masters ``BUF*``, ``HB*``, ``INV*``), since
  those carry the same bit. That gives 2,883 nets.
* Control words: nets at the lanes' ``ctl_*`` inputs (37 fields, 628 nets),
  with their buffer trees, 1,671 nets. ``lane_id`` (tied), ``clk``,
  ``rst_n``, scan and the ``stat_*`` outputs are left out.
* Control words, sequencer side: the same fields one register stage
  earlier, from the outputs of the ``u_sequencer.ctl_*`` registers to the
  strip's copies that drive the lane pins, 1,735 nets. This class is found
  by instance name.
* Other signal nets (38,595) and clock nets (685) for comparison.

Results
-------

Longest summed run in um, and in parentheses the number of nets whose
longest summed run on that layer is over 50 um. No net of the strip data or
control classes has a run over 100 um on any layer. Four other nets do, all
on M6, and no net has a run over 200 um.

=====  ============  =============  ==============  ============  =======
layer  strip data    control words  control words,  other         clock
                                    sequencer side  signal
=====  ============  =============  ==============  ============  =======
M2     62.4 (1)      35.0           62.4 (5)        59.5 (7)      2.3
M3     13.3          5.6            18.8            39.3          2.7
M4     43.3          40.5           79.5 (5)        64.2 (3)      10.7
M5     19.2          4.7            24.6            45.7          4.3
M6     85.1 (9)      20.1           86.4 (5)        138.5 (62)    15.0
M7     13.4          10.8           19.8            81.9 (16)     0.9
any    85.1 (10)     40.5           86.4 (15)       138.5 (86)    15.0
=====  ============  =============  ==============  ============  =======

The nets at the lane pins alone give 85.1 um (9 nets over 50 um, all on M6)
for strip data and 30.2 um for control words. Taken as single runs, strip
data keeps 85.1 um (5 nets over 50 um), the sequencer side 83.8 um (12) and
the other nets 138.5 um (52). The longest pairs of each class, from the
report (layer, summed, single, nets, place of the longest piece)::

   strip data
     M6   85.13   85.13  net16200 (u_lane0 shf_in[97]) / net16202 (u_lane0 shf_in[101])  y 26.000, x 99.73 to 184.86
     M6   77.14   77.14  net19794 (logic) / net5789 (u_lane0 shf_in[60])  y 37.200, x 64.38 to 141.52
     M2   62.41   45.68  net14568 (u_lane1 shf_out_be[0]) / net15059 (u_sequencer.ctl_rd_reg[6])  y 22.257, x 219.47 to 265.15
   control words
     M4   40.52   40.52  net15319 (u_lane1 ctl_scalar[29]) / net681 (u_sequencer.ctl_rd_reg[0])  y 40.380, x 58.24 to 98.76
   control, sequencer
     M6   86.40   77.27  net7888 (u_sequencer.ctl_bk_wr_slot[0]) / net7945 (u_sequencer.ctl_bk_wr_idx[0])  y 10.448, x 180.35 to 257.62
   other signal
     M6  138.52  138.52  net455 (port issue_op[33]) / net469 (port issue_op[37])  y 109.008, x 432.06 to 570.58
     M6  101.28  101.28  scalar_wb_data[36] (port scalar_wb_data[36]) / scalar_wb_data[37] (port scalar_wb_data[37])  y 126.928, x 477.33 to 578.60

The long runs of the lane buses lie in the strip (y below 46.2 um), between
lane 0's ``shf_in`` bits and between sequencer control fields on their way
west. Over the lane outlines the longest run is 37.8 um for strip data,
9.2 um for control words and 26.1 um on the sequencer side. The longest runs
of the whole top lie between port nets of the north edge (``issue_op`` in,
``scalar_wb_data`` out) on their way west over lane 3 on M6 and M7, up to
134.1 um of the 138.5 um over the lane. Every run of more than 50 um over a
lane outline is of this kind (26 nets, all over lane 3).

Limits
------

These are lengths, not couplings. The figures do not give:

* coupling capacitance, which depends on width, spacing and thickness per
  layer, and neighbours two or more tracks away or on the layers above and
  below, which are not counted,
* aggressor timing windows or switching together (neighbouring bits of one
  bus switch in the same cycle),
* any noise analysis, either glitch height on quiet nets or delay change on
  switching ones.

Wires inside a lane are not in the top's DEF, so runs between a top wire
and a lane's own wires (at the pins or under the top's M6) are not seen.
Overlaps are taken between wire centre lines, without line-end extensions,
and wires whose centres lie another distance apart (such as across an M2
rail, 0.045 um) are not counted. The bad case
``tests/cases/parallel_runs/no_nets.def`` (a DEF with components and no
NETS section) makes the script exit with 1::

   parallel_runs: tests/cases/parallel_runs/no_nets.def: cannot parse: no NETS section

That case is not yet part of ``make ci``.
