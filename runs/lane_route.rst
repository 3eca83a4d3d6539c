Lane routing: stacked banks too close
=====================================

The first routed lane (floorplan of commit ``4751391``, route stage then in
development) left two router violations after ten rounds::

    [WARNING DRT-9910] 2 violations are left after 10 rounds; this layout does not close.
    FLOW ERROR: the router left 2 violation(s), see build/vpu_lane/reports/5_route_drc.rpt

Diagnosis. Both were M4 spacing faults where the two banks of a column meet.
The upper bank's ``rd_out[0]`` pin lies 0.048 um above its lower edge, and
the lower bank's M4 blockage counts as wide metal, which wants 0.072 um. A gap
of one M4 track still left two faults, between the banks themselves.

Fix. The banks of each column now stand two M4 tracks (0.096 um) apart. The
core keeps its 327 rows, since the gap fits the row rounding. The same gap
was given to the top's stacked staging buffers, whose ``rd_out[0]`` sits at
the same height.

==========================  ============  ===========
figure (lane, SS / FF)      before        after
==========================  ============  ===========
router violations           2             0
global-route overflow       0             0
setup WNS at SS (ps)        (not routed)  +10.0
hold WNS at FF (ps)         (not routed)  +5.8
wire length (um)            (not routed)  169,218
==========================  ============  ===========

Figures from ``build/vpu_lane/route.log`` of ``make lane`` at commit
``8e55f18``. The slack here uses the flow's own extraction; sign-off's own
extraction is in the lane sign-off record.
