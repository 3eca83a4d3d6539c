Second sign-off run of the top
==============================

The configuration fixes of the first run (commit ``c301d4a``) were judged on
the same routed top, rebuilt by ``make top`` with identical figures
(setup +27.2 ps and hold +1.3 ps by the flow's extraction, 0 router
violations, 22 tracks of global-route overflow cleared by the router).

::

    PASS  structure    7 of 7 items passed   (28 listed unread inputs)
    FAIL  electrical   port_buffers: 80 ports meet logic with no buffer or pad between
    FAIL  ir           drop/VDD: 4.632 % (at most 2.5), 32.4 mV at u_lane2 (274.216, 77.089)
                       drop/VSS: 3.8797 % (at most 2.5), 27.2 mV at u_lane0 (50.248, 77.078)
    FAIL  equiv        macros: 16 of 2268 macro inputs differ: u_lane3/scan_in[0] ...
    FAIL  rtl          registers: 21 undecided, with differences elsewhere; macros: the same 16

Slack, clocks, coverage, bench, power, routing, gate-level simulation, LVS,
macros, crossings and the SDC checks passed again. The run was stopped before
DRC, mutants and levels, which passed in the first run on the same layout,
to free the machine for CI; ``equiv`` and ``rtl`` were then rerun alone with
the corrected inserted ports (``--only equiv,rtl``), with the result above.

Diagnosis:

* IR. With the feed points on the real straps the drop is measured at last,
  and it is worst inside the lanes. The via stacks from M8 to the lanes' M5
  straps were cut to four cut rows to free M6 tracks for the rotator
  (``runs/top_floorplan.rst``), which leaves the lanes' straps thinly fed.
  Wider stacks on every other strap, or M8 straps closer over the lanes, is
  the next run; it must be judged at global route as well, since it takes
  back M6 tracks.
* ``equiv`` and ``rtl`` macros. The lanes' scan inputs are driven from the
  top's scan ports in RTL and by the previous chain element after stitching.
  The sign-off configuration can exempt only top-level ports from comparison,
  so this stands as a ``tool:`` item; the project's scan flush through all
  eight chains (``make check-scan``: 8 chains, 5,138 shift cycles, SCAN PASS)
  checks the stitching.
* ``rtl`` registers. The 21 undecided registers count the lanes' byte
  enables. They would rest on the check's random runs if nothing else
  differed.

All open items stand in ``signoff/pending``.
