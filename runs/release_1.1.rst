Release 1.1
===========

Release 1.1 is the commit tagged ``v1.1``. Its design, scripts,
configuration and sign-off figures are those of ``d63e46e``, from which the
release build was made; the commits between them change documents and run
records only. Both levels are **signed off**: ``vpu_lane`` and ``vpu_top``
pass every check of ``make signoff`` and of ``signoff run --release`` on the
tagged commit, and the project's own checks, flat timing included, all
pass.

How it was made
---------------

``make signoff`` ran once in a clean clone of ``d63e46e`` with an empty
build folder, at THREADS=8 and ``-j 8``, alone on the machine (15 cores,
47 GB). It rebuilt both levels from synthesis to GDS, the top through its ECO
and clock balance stages, then ran the lane's whole sign-off, the top's and
the own checks, one after another.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 12 14

   * - run
     - command
     - verdict
     - commit
     - wall time
   * - 56
     - ``make THREADS=8 SIGNOFF_CORES=8 signoff`` from an empty build folder
     - lane ``SIGNOFF PASS`` (29 passed), top ``SIGNOFF PASS`` (31 passed), every own check passes, exit 0
     - ``d63e46e``
     - 62.6 min
   * - --
     - ``make handoff`` on that build
     - every view written; the merged GDS places the lane 4 times with all its shapes
     - ``d63e46e``
     - 0.8 min
   * - 57
     - ``signoff run -j 8 signoff/vpu_lane.toml --release``
     - ``SIGNOFF PASS`` (29 passed)
     - ``9883750``
     - 21.4 min
   * - 58
     - ``signoff run -j 8 signoff/vpu_top.toml --release``
     - ``SIGNOFF PASS`` (31 passed)
     - ``9883750``
     - 37.4 min

The rebuild took about 8 minutes of run 56, the lane's whole run about 18,
the top's about 34 (its mutant check 33 minutes of it) and the own checks
about 3. The layouts equal those that runs 50, 53 and 55 judged: the DEF and
netlist of every stage match byte for byte, and only the GDS files differ,
in the date of their header. The ``record`` check of both levels passed
against the figures that runs 50 and 55 wrote.

An earlier ``make signoff`` from a clean clone of ``af5b448``, before the
clock balance stage, was stopped during the top's whole run and is not part
of the release. Its lane run had ended ``SIGNOFF FAIL`` on ``rtl`` alone,
since the check's reader was killed for memory while proof jobs of the
mutant survivors ran beside it. Its layouts equalled those of run 49. The
release runs above had the machine to themselves, apart from ``make
mutant-proofs`` beside run 57.

Runs 57 and 58 ran in the same clone after it was moved to ``9883750``,
whose changes from ``d63e46e`` are the README, three documents under
``doc/``, the bench README and run records. ``make all`` there rebuilt
nothing before them. ``make mutant-proofs`` and its bad case ran beside run
57 in another work tree on the same RTL (``tb/README.rst``). Each release
run passed every check that ``make signoff`` had passed, with the same
figures; the verdict lines are in ``signoff_vpu_lane_release_1.1.txt`` and
``signoff_vpu_top_release_1.1.txt``.

Figures
-------

================================  ==================  ===========================
figure (run 56)                   vpu_lane            vpu_top
================================  ==================  ===========================
setup slack, SS                   +72.6 ps            +8.7 ps
hold slack, worst corner          +7.7 ps             +5.9 ps
static IR drop, VDD / VSS         0.24 / 0.23%        1.83 / 2.05%
power on the workload             32.3 mW             177.2 mW (lanes included)
port-register skew, SS            6.8 ps              14.7 ps
cells (synthesis)                 27,583              29,736
die area                          12,675.9 um²        99,320.4 um²
coverage, lines / branches        100 / 100%          99.8 / 99.8%
mutants, all / control            29 of 30, 18 of 20  27 of 30, 17 of 20
================================  ==================  ===========================

The workload run gives ``shifter_bits_per_cycle`` 512, 206 committed bits a
cycle over all its cycles, a rotate latency of 4 with the transposes
measured, a chain latency of 6 and no bank stall. Mutant survivors: lane 28,
91 and 98, top 6, 8, 20, 100, 102 and 104 (``tb/README.rst``). The top's
mutant check could not try its survivors for differences that no output
uses, since that step ran out of memory (``yosys exited with -9``), which
the check reports as a note.

Flat timing in the own checks of run 56, on the sign-off netlists and
parasitics of that run:

=====================================  ===============  ===============
check                                  SS               FF
=====================================  ===============  ===============
setup, func                            +5.9 ps          +191.8 ps
hold, func                             +23.0 ps         +5.9 ps
insertion (limit 445 ps)               404.8 ps         --
window early side (limit 60 ps)        32.1 ps          27.4 ps
window late side (limit 20 ps)         14.3 ps          18.3 ps
port registers from their mean         9.8 ps           9.2 ps
setup and hold, shift                  +6415.4 / +23.0  +6666.8 / +5.9
=====================================  ===============  ===============

The other own checks of run 56: the top's floorplan check (eight chains of
4,684 to 4,685 flops, every test enable from ``scan_en``), the feed points
against the grid, the SLVT share (at most 22.8%, in the top's final DEF),
reset X on the RTL and the netlists, the scan flush of both levels (4 and 8
chains), the full-rate run (0 of 112 transposes short of four slices) and
the transpose buffer against the specification's formulas (6,912 slices).

Hand-off views
--------------

``make handoff`` collects, in ``build/handoff/<level>/``, for ``vpu_lane``
and ``vpu_top``: the GDS (the top with the lanes merged in), the LEF, Liberty
at SS, TT and FF from extracted wires, the netlist of the final database
with and without supply pins, SPEF at SS, TT and FF, and the SDC of the
``func`` and ``shift`` modes (``doc/integration.rst``, section Hand-off
views). None of them is committed.
