Release 1.3
===========

Release 1.3 is the commit tagged ``v1.3`` (``31f94d3``). It adds the 64-bit
cycle count to release 1.2 as an ECO on release 1.2's routed top
(``eco_cycles_1.3.rst``). The lane is release 1.2's. Both levels are
**signed off**: ``vpu_lane`` and the top as shipped (``vpu_top_eco``) pass
every check of ``make signoff`` and of ``signoff run --release`` on the
tagged commit, and the project's own checks, flat timing included, all
pass.

How it was made
---------------

``make signoff`` ran once in a clean clone of ``31f94d3`` with an empty
build folder, at THREADS=8, with nothing else on the machine (15 cores, 47
GB). It rebuilt release 1.2 from synthesis to GDS through the top's ECO and
balance stages, checked release 1.2's fingerprint, ran the cycle count ECO,
then the lane's whole sign-off, the ECO'd top's and the own checks, one
after another. A first try with ``-j 8`` stopped at once, since the lane's
withdrawn-shape check then runs before any netlist exists; it was rerun
without ``-j``. The release runs then judged that build at the same commit.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 12 14

   * - run
     - command
     - verdict
     - commit
     - wall time
   * - 86
     - ``make THREADS=8 signoff`` from an empty build folder
     - lane ``SIGNOFF PASS`` (29 passed), top ``SIGNOFF PASS`` (31 passed), every own check passes, exit 0
     - ``31f94d3``
     - 91 min
   * - --
     - ``make handoff`` on that build
     - every view written, the top's from the ECO's database; the merged GDS places the lane 4 times with all its shapes
     - ``31f94d3``
     - 0.8 min
   * - 89
     - CI (``.ci/run``, whose test command is ``make -k ci``) in a clean clone of ``31f94d3`` with an empty home folder
     - passed, exit 0 (lock, design and bench of both levels, coverage and mutants of the patched top, the proof and its bad case, the flow part and every bad case as expected)
     - ``31f94d3``
     - 33 min

The clones ran outside the workspace, so the ``lock`` check had no locked
copy to compare and reads not applicable there (29 checks passed at the
lane, where run 84's and release 1.2's counted the lock too); the project's
files equal the locked ones (``signoff lock`` and run 84's ``lock`` check in
the workspace). In run 86 the rebuild took about 6 minutes, the lane's
whole run about 29 (``SIGNOFF_CORES`` at its default of 4), the top's about
52 (its mutant check 42 minutes of it) and the own checks about 4. The
``record`` check passed at both levels (20 of 20 figures each).

The final DEFs of the release build equal those of the builds that runs 65
(the lane's ``6_final``), 72 (release 1.2's ``8_balance``) and 84 (the ECO's
``9_cycles``) judged, byte for byte, and the fingerprint check passed before
the ECO ran.

Figures
-------

Run 86's figures equal run 84's for the top and run 65's for the lane:

================================  ==================  ==============================  ==============================
figure                            limit or target     release 1.2                     release 1.3
================================  ==================  ==============================  ==============================
setup at SS                       met                 lane +58.8 ps, top +64.7 ps     lane +58.8 ps, top +27.6 ps
hold, worst corner and mode       met                 lane +4.5 ps, top +10.3 ps      lane +4.5 ps, top +6.1 ps
flat setup / hold                 met                 +39.8 ps / +6.7 ps              +27.1 ps / +3.1 ps
power on the workload (TT)        reported            lane 24.0 mW, top 131.8 mW      lane 24.0 mW, top 131.9 mW
cells added by the ECO            at most 900         --                              707 (0 moved, removed, resized)
nets routed again by the ECO      reported            --                              1,069
static IR drop                    0.5% / 2.5%         lane 0.16%, top 1.52%           lane 0.16%, top 1.52%
clock insertion at SS             445 ps              427.2 ps                        427.2 ps
window, SS                        60 early, 20 late   48.5 / 18.2 ps                  48.5 / 18.2 ps
window, FF                        60 early, 20 late   36.1 / 16.6 ps                  36.1 / 16.6 ps
port-register skew                47.2 ps             lane 5.1 ps, top 28.8 ps        lane 5.1 ps, top 28.8 ps
die area                          12,680 / 99,330     12,676 / 99,320 um2             12,676 / 99,320 um2
bench                             512, 0, 4, 6        512, 0, 4, 6                    512, 0, 4, 6
full-rate run                     112 of 112          112 of 112                      112 of 112
================================  ==================  ==============================  ==============================

Mutant survivors of the top are 6, 8, 20, 100, 102 and 104, as in release
1.2, and of the lane 28, 91 and 98. The sign-off's equivalence try of the
top's survivors was killed for memory (exit -9) in run 86 too.

Release runs
------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 12 14

   * - run
     - command
     - verdict
     - commit
     - wall time
   * - 87
     - ``signoff run -j 8 signoff/vpu_lane.toml --release``
     - ``SIGNOFF PASS`` (29 passed)
     - ``31f94d3``
     - 19.4 min
   * - 88
     - ``signoff run -j 8 signoff/vpu_top_eco.toml --release``
     - ``SIGNOFF PASS`` (31 passed, ``frozen`` and ``record`` among them)
     - ``31f94d3``
     - 31.1 min

Run 87 started beside the last part of CI (its mutant benches) once CI's
memory-heavy step had ended, and run 88 after it, since two sign-off runs
at once do not fit in the machine's memory. Both repeated run 86's figures
(``signoff_vpu_lane_release_1.3.txt``, ``signoff_vpu_top_eco_release_1.3.txt``).
