First whole sign-off run of the top
===================================

``signoff run signoff/vpu_top.toml`` on the first routed top (commit
``485429a``; the lane signed off at the same commit) passed 24 checks,
slack, clocks, routing, DRC, LVS, gate-level simulation, coverage, mutants
and levels among them, and failed five::

    FAIL  structure  28 unread inputs not listed: issue_op[35], issue_op[69] ...
    FAIL  equiv      16 of 2268 macro inputs differ: u_lane3/scan_in[0] ...
    FAIL  rtl        21 registers undecided, with differences elsewhere; the same 16 lane scan inputs
    FAIL  electrical 80 ports meet logic with no buffer or pad between: axil_araddr[0] ...
    ERROR ir         power.sources: ['M9', 25.0, 19.0] lies on no wire of VDD

Figures: setup slack +53.0 ps, hold slack +2.4 ps, clock latency 327 ps,
port skew 17.9 ps, 102,986 cells over all levels, 158.9 mW (146 mW of it in
the macros), 867,489 um of wire.

Causes and fixes, for the next run:

* ``issue_op`` bits 95 to 69 are reserved by the interface, and bit 35
  (``ma``) is unread because the unit keeps masked-off elements under
  ``ma`` = 1 as well. Both are listed under ``[[allow]]`` with that reason.
* The lanes' ``scan_in`` pins are fed from the top's ports in RTL and
  rewired into the eight chains by the stitching. They join the inserted
  ports. The undecided sequencer registers count the lanes' byte enables,
  which are free inputs at this level; with no other difference they are
  left to the random runs that the check makes for undecided points.
* The top's place stage had no port buffers. A run that buffered every port,
  as the lane's place stage does, routed with no violation but missed timing
  by the flow's extraction (setup -55.1 ps with TNS -6,068 ps at SS, hold
  -8.0 ps at FF, against +27.2 and +1.3 without the buffers), so it was
  reverted. The electrical item stays open with that figure; buffering only
  the listed 80 AXI and issue-side ports, placed at their pins, is the next
  attempt.
* The feed points were placeholders on the planned 510 x 102 um outline. The
  floorplan stage writes them on the M9 straps under each pad of the outline
  as built, and the configuration includes that file.
