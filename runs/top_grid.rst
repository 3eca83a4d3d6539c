Top power grid: from 4.6% of drop to the limit
==============================================

The second sign-off run of the top (``signoff_top_second.rst``) read a
static drop of 4.63% on VDD and 3.88% on VSS against the top's 2.5%, worst
inside the lanes.

Diagnosis
---------

The drop reports (``ir/VDD.current.csv`` and ``ir/VDD.voltage.csv`` of that
run) show how the sign-off analysis loads a hardened block: each lane's
28.5 mW is drawn from one node in the middle of each of its 19 M5 supply
straps (about 2.1 mA a strap at y = 77.09 um), not spread along the straps.
The nearest stacks from M8 stood 3.4 and 7.4 um away on 0.12 um M5
(3.9 ohm/um), so about 16 mV fell along the lanes' own straps, and the
stacks of four cut rows and the M8/M9 mesh, fed only on one M9 strap under
each pad, gave most of the rest.

Trials
------

Scratch runs rebuilt the grid on the routed top of ``485429a`` (pdngen with
``-ripup``, then ``flow/vpu_top/grid.tcl`` with trial settings) and solved
it with OpenROAD's ``analyze_power_grid`` from the DEF, with the sign-off
run's instance power (``power/instances.tsv``), the lanes at 28.5 mW, the
staging buffers at 8.0 mW and the feed points that ``grid.tcl`` writes. On
the unchanged layout this reproduced the sign-off figures exactly (4.63% and
3.88%); the router's own solver did not (see ``tools/README.rst``). The
trials judge the grid alone, on a fixed placement.

======================================================================  ========  ========
grid                                                                    VDD       VSS
======================================================================  ========  ========
as routed: M8 1.6 um at 10.8 um, M9 1.6 at 12.5, stacks of 4 cut rows   4.63%     3.88%
a VSS/VDD M8 pair straddling the lanes' middle line                     3.57%     4.43%
 and stacks over the lanes as wide as the strap                         2.13%     3.10%
 with M8 2.0 um at 6.0 um                                               1.62%     2.17%
 and M9 at 6.25 um                                                      1.29%     1.74%
M8 1.8 um at 5.6 um, M9 at 6.25 um, wide stacks over the lanes          1.29%     1.73%
 the same with eight cut rows over the lanes                            2.00%     2.46%
 the same with four cut rows over the lanes                             2.46%     2.80%
 wide stacks only under the middle pair, four rows elsewhere            1.36%     1.85%
 and the M9 offset that puts three straps of each net under a pad       1.36%     1.75%
 and stacks of two cut rows away from the middle pair                   1.39%     1.80%
the same (four rows) with M8 at 8.4 um                                  1.48%     1.96%
the same with M8 at 10.8 um                                             1.54%     2.11%
the same with M8 at 10.0 um                                             1.52%     2.04%
the same with M8 at 12.3 um                                             1.57%     2.18%
M8 at 10.0 um, four-row stacks, three of them at each lane strap under  1.88%     2.21%
the middle pair (committed)
======================================================================  ========  ========

Runs of the flow
----------------

Each from the top's synthesis, with the lanes' scan chains first and a
buffer on every bare top port (799 to 815 of them at the place stage):

* M8 at 5.6 um, wide stacks everywhere over the lanes: placed WNS +90.8 ps,
  but global routing at the route stage overflowed by 201 tracks (155 on
  M6), in a band at the strip's upper edge. Stopped.
* The same with wide stacks only under the middle pair (lane views now from
  extracted wires): placed WNS +97.0 ps, after the tree +69.7 ps; global
  routing overflowed by 231 tracks (196 on M6). Stopped: the extra M6 cuts
  come from twice the M8 straps, not from the stacks' width.
* M8 at 10.8 um: placed +89.9 ps, tree +57.3 ps, 12 tracks of overflow left
  to the router, which ended with 29 violations (end-of-line keep-out,
  spacing, minimum area and one short on M6), all at y = 32.70 to 32.74 um,
  the lanes' lower edge. The M8 strap at 31.59 to 33.39 um lay across that
  edge, so pdngen stretched the strip's M5 straps up to a stack under it,
  right below the lanes' densest pins (M5 pins 0.096 um apart), and their
  wires had to leave on M6. Rerouting the 20 named nets on the saved
  database left 13. Stopped.
* M8 at 10.0 um, which clears the lanes' lower edge by 2.1 um; grid.tcl
  now fails on any M8 strap within 1.5 um of that edge. Routed with no
  violation (61 tracks of overflow); the ECO stage then mended 21 slew
  misses on a scan_en branch. A whole sign-off run on that layout (before
  the ECO) passed the drop (1.52% and 2.04%) but failed DRC: 88 markers of
  M6.W.2 (M6 no taller than 640 nm across its direction) in 159 of 793
  windows. pdngen's wide stacks, and the fill it puts beside them, are
  1.8 um tall on M6, and thinning a stack after pdngen left that fill
  behind.
* Committed: pdngen makes only four-row stacks, and under the middle pair
  each crossing of a lane strap becomes three four-row stacks 0.6 um apart,
  stepped from the strap edge nearest the middle line, with pdngen's fill
  moved along and an M7-M8 via whose M8 enclosure stays inside the strap.
  A first try also moved the M8-M9 vias of those straps, which stacked
  their cuts three times over (78,261 router violations, V8 cut short and
  spacing); only the stacks from M5 to M8 move now. Result: see the run
  table.
