Release 1.2
===========

Release 1.2 is the commit tagged ``v1.2`` (``bd9d281``). It recovers power
and cells on release 1.1's design with the function, the bench figures and
the outlines unchanged. Both levels are **signed off**: ``vpu_lane`` and
``vpu_top`` pass every check of ``make signoff`` and of ``signoff run
--release`` on the tagged commit, and the project's own checks, flat timing
included, all pass.

How it was made
---------------

``make signoff`` ran once in a clean clone of ``bd9d281`` with an empty
build folder, at THREADS=8 and ``-j 8``, alone on the machine (15 cores,
47 GB). It rebuilt both levels from synthesis to GDS, the top through its ECO
and clock balance stages, then ran the lane's whole sign-off, the top's and
the own checks, one after another. The release runs then judged that build
at the same commit.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 12 14

   * - run
     - command
     - verdict
     - commit
     - wall time
   * - 70
     - ``make THREADS=8 SIGNOFF_CORES=8 signoff`` from an empty build folder
     - lane ``SIGNOFF PASS`` (30 passed), top ``SIGNOFF PASS`` (31 passed), every own check passes, exit 0
     - ``bd9d281``
     - 66.4 min
   * - --
     - ``make handoff`` on that build
     - every view written; the merged GDS places the lane 4 times with all its shapes
     - ``bd9d281``
     - 0.9 min
   * - 71
     - ``signoff run -j 8 signoff/vpu_lane.toml --release``
     - ``SIGNOFF PASS`` (30 passed)
     - ``bd9d281``
     - 21.0 min
   * - 72
     - ``signoff run -j 8 signoff/vpu_top.toml --release``
     - ``SIGNOFF PASS`` (31 passed)
     - ``bd9d281``
     - 36.3 min
   * - 73
     - CI (``.ci/run``, whose test command is ``make -k ci``) in a clean clone of ``bd9d281`` with an empty home folder
     - passed, exit 0 (coverage and mutants passed, the flow part and every bad case as expected)
     - ``bd9d281``
     - 35.6 min

The rebuild took about 7 minutes of run 70, the lane's whole run about 21,
the top's about 37 (its mutant check about 33 minutes of it) and the own
checks about 4. The ``record`` check passed at both levels.

The DEFs and netlists of every final stage of the release build equal those
of the build that runs 65 and 68 judged (the lane's ``6_final`` and the
top's ``8_balance``, byte for byte), so the ``record`` check of both levels
compared against the figures that those runs wrote.

Figures
-------

Both levels' figures in run 70 equal those of runs 65 and 68, and the
release runs repeated them:

================================  ==================  ==============================
figure                            limit or target     release 1.2
================================  ==================  ==============================
setup at SS                       met                 lane +58.8 ps, top +64.7 ps
hold, worst corner and mode       met                 lane +4.5 ps, top +10.3 ps
flat setup / hold                 met                 +39.8 ps / +6.7 ps
power on the workload (TT)        top 159.4 mW        lane 24.0 mW, top 131.8 mW
top cells added by the layout     21,272              16,422
static IR drop                    0.5% / 2.5%         lane 0.16%, top 1.36% / 1.52%
clock insertion at SS             445 ps              427.2 ps
window, SS                        60 early, 20 late   48.5 ps early, 18.2 ps late
window, FF                        60 early, 20 late   36.1 ps early, 16.6 ps late
port-register skew                47.2 ps             lane 5.1 ps, top 28.8 ps
die area                          12,680 / 99,330     12,676 / 99,320 um2
bench                             512, 0, 4, 6        512, 0, 4, 6; masked 221 to 258
full-rate run                     112 of 112          112 of 112
================================  ==================  ==============================

Power and cells against release 1.1
-----------------------------------

Power by class from the sign-off's per-instance tables
(``scripts/power_by_class.py``), in mW at TT on the workload:

==============================  =========  =========  =========  =========
class                           top 1.1    top 1.2    lane 1.1   lane 1.2
==============================  =========  =========  =========  =========
clock network                   3.13       2.96       3.03       2.75
registers                       5.11       5.42       2.50       2.48
combinational logic             1.05       1.67       1.83       1.74
hold buffers                    0.34       0.30       0.09       0.06
slew repair buffers             4.73       0.61       0.00       0.00
timing repair cells             1.27       2.44       0.69       0.70
port buffers                    0.22       0.27       0.07       0.07
macros, Liberty view            12.01      2.11       12.12      4.19
macros, fixed figure            20.00      20.00      12.00      12.00
lanes                           129.31     96.00
total                           177.17     131.79     32.33      24.00
logic leakage                   0.36       0.11       0.06       0.05
==============================  =========  =========  =========  =========

Placed cells by class (``scripts/cells_by_class.py`` on the final DEFs):

==============================  =========  =========  =========  =========
class                           top 1.1    top 1.2    lane 1.1   lane 1.2
==============================  =========  =========  =========  =========
synthesized                     27,887     26,870     27,542     26,738
slew repair                     22,295     1,206      4          0
hold                            10,904     4,134      4,016      1,196
timing repair                   7,965      9,641      1,671      2,150
port buffers                    723        784        455        455
clock                           657        657        234        213
added by the layout             42,544     16,422     6,380      4,014
placed                          70,431     43,292     33,922     30,752
==============================  =========  =========  =========  =========

Each lane's additions without its cloned clock gates are 3,985 against
6,340. Timing repair grew at both levels: with the noise cures off, the
route stage's setup repair sized and rebuilt more logic where the cures'
buffers had stood.

Not run
-------

* ``make mutant-proofs`` was not run on release 1.2. The survivors are the
  same numbers as release 1.1's (lane 28, 91, 98; top 6, 8, 20, 100, 102,
  104) and only top 20's place moved, by the lines added to the staging
  buffer wrapper.
* SLVT cells were not swapped back to LVT, and register clock gating was not
  extended (the plan, section Power on the workload, gives the figures).
