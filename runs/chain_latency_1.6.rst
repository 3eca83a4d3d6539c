Chain latency behind rewritten registers, release 1.6
=====================================================

Release 1.5 kept the row rule against the last writing pass alone, and only
when no older write of its register was in flight when it started. A
register written twice and then read, and a dependent of two registers
that the two passes before it wrote, then waited for the register rule, 6
cycles after the last fire of the register, although the lanes were free
earlier, and gave no ``CHAIN_LAT`` sample. This release keeps the last two
writing passes as producers, lets a writer whose rows cover every write of
its register still in flight stand alone, and takes the sample from the
closer producer (specification, section Chaining). The top is laid out
again by the flow from RTL; the lane is not touched.

Chain latency
-------------

Chains of three and four passes from an idle unit, each run once with the
dependent C reading other registers (the start that the lanes allow) and
once as given (testbench README, section Chains of passes). C's start after
the last writer, in cycles, and ``CHAIN_LAT`` after the pair, the same at
e8, e16, e32 and e64, n = 1 to 6 rows (kinds 3, 5 and 6: n = 2 and 3):

===============================================================  ==========================  =======================
chain                                                            release 1.5                 release 1.6
===============================================================  ==========================  =======================
0: ``MOVE v1 = v2``, ``MOVE v1 = v4``, ``MOVE v3 = v1``          6/0 8/0 8/0 10/0 10/0 12/0  6/6 at every n
1: as 0, the second an ``ALU_VX v1 = v1 op x``                   6/6 8/6 8/6 10/6 10/6 12/6  6/6 at every n
2: ``MOVE v1 = v2``, ``MOVE v4 = v5``, ``ALU_VV v3 = v1 op v4``  4/6 4/6 4/6 6/0 6/0 6/0     4/6 4/6 4/6 4/6 6/0 6/0
3: a row that only an older class 3 pass wrote                   7/0 6/0                     5/6 4/6
4: a register written three times                                6/6 at every n              6/6 at every n
5: a row last written by a third pass over every row             7/0 8/0                     7/6 8/6
6: a row last written two writers back                           7/0 6/0                     7/0 6/0
===============================================================  ==========================  =======================

In chain 1 the 6 of release 1.5 is the accumulation's own sample behind the
first move. In chain 4 the reader's distance was already 6 on release 1.5,
because the accumulation itself waited for the register rule behind the
second move: the reader started 16 to 24 cycles after the first move at
e64 (n = 1 to 6), against 16 to 18 now. In chain 2 at 5 and 6 rows, and
in chain 6, the lanes or the register rule set the start and no sample is
taken; chain 6 starts 7 and 6 cycles after its last writer where the lanes
would allow 3 and 4.

Cause and mend (``rtl/vpu_scoreboard.v``, ``rtl/vpu_scoreboard_rows.v``):

* The sequencer decides every beat of a pass before the next pass starts,
  so the writes of one row land in the order of their passes, and a
  dependent needs to wait only for the last write of each row that it
  reads.
* The scoreboard keeps the last writing pass and the one before it, each
  with its rows, class, start distance and whether it is usable. The row
  rule is computed against each usable producer whose register the
  dependent reads (the same arithmetic, now in a module of its own
  instanced twice), and the start waits for both distances.
* A straight writer stands alone when it is clean, or when the last writer
  wrote the same register, was usable, and the span of rows that the
  register's writes in flight may touch lies within the new writer's rows.
  A writer that does not stand alone is usable when the last writer wrote
  the same register and stood alone; its span is the union. The pass
  before the last is usable when it stood alone and the last pass is
  straight.
* The ``CHAIN_LAT`` sample is the smaller of the two producers' distances
  at their binding rows.

An intermediate version (``2f5917a``) kept the two passes without the span:
a writer was usable only when clean or when the pass before it was clean,
so a register written three times sent the reader back to the register
rule (8 to 12 cycles after the third writer, no sample). The span version
replaced it before any sign-off judged it as a release.

Tests. The chain run carries the seven chains at every eew, and the
workload one of kinds 0 to 5 after its chain latency table. On release
1.5's scoreboard the chain run fails with 40 errors, on ``2f5917a``'s with
28, for example::

    ERROR cycle 33640 [chain] chain kind 0, 2 rows at e8: C starts 12 cycles after A, expected 10: #689 MOVE ...
    ERROR cycle 33640 [chain] chain kind 0, 2 rows at e8: CHAIN_LAT is 0, expected 6
    ERROR cycle 39856 [chain] chain kind 4, 2 rows at e8: C starts 18 cycles after A, expected 16: #873 MOVE ...

(the first two on release 1.5, the third on ``2f5917a``). A copy of release 1.5's scoreboard with the
producer always taken as clean, and a copy of ``2f5917a``'s without the
rule against the older pass, fail chain 3 (the dependent starts 2 cycles
early; the second copy's readback shows the old bytes). A copy of the
present scoreboard whose covering test leaves out the span passes every
run: no test found brings a reader within 6 cycles of the fire of a row
last written two writers back, since the lanes keep the two short writers
and the reader apart (listed as a weakness in the README). Every run passes
on the present RTL: the twelve runs of the sign-off's list and ``random``
with seeds 1 to 48 at 400 operations.

Layout
------

The route and ECO stages run the slew repair again after each hold repair.
On the first layout of ``81d449c`` the ECO's hold round had strung 975
``HB1xp67`` onto lane inputs, ten of which drove ``wd_in`` pins at 420 to
681 ps against the 320 ps limit, and 19 slew or load misses were left after
the balance stage. With the repair the balance stage leaves none.

Runs
----

=====  ========  =============================================  ============================================
run    commit    what                                           result
=====  ========  =============================================  ============================================
111    2f5917a   bench on release 1.5's scoreboard, two         release 1.5: ``chain`` 40 errors; copies:
                 scratch copies, and the two-pass scoreboard    fail chain 3; two-pass: every run passes
112    2f5917a   ``make top``, two-pass scoreboard              balance: setup +5.1 ps, hold +12.4 ps (flow)
113    2f5917a   lane whole sign-off, recorded                  ``SIGNOFF PASS`` (29 passed), superseded
114    2f5917a   top whole sign-off                             stopped: ``slack`` passed (setup +7.4 ps at
                                                                SS), then ``power`` and ``ir`` failed on the
                                                                next commit's bench in the working copy
115    81d449c   bench on the span scoreboard, ``2f5917a``'s    span: every run passes, seeds 1 to 48;
                 and a copy without the span                    ``2f5917a``: ``chain`` 28 errors; copy
                                                                passes
116    81d449c   ``make top``                                   balance: setup +30.6 ps, hold +11.7 ps
                                                                (flow), 19 slew or load misses
117    b1dd807   ``make top`` from the route stage              balance: setup +31.1 ps, hold +12.3 ps
                                                                (flow), no slew or load miss
118    b1dd807   lane whole sign-off, recorded                  ``SIGNOFF PASS`` (29 passed)
119    b1dd807   top whole sign-off, recorded                   ``SIGNOFF PASS`` (30 passed), on the bench
                                                                before ``fd4619e``
120    fd4619e   lane whole sign-off, recorded                  ``SIGNOFF PASS`` (29 passed)
121    fd4619e   top whole sign-off, recorded                   ``SIGNOFF PASS`` (30 passed)
122    fd4619e   own checks: ``make own-checks`` parts, and     every check passes
                 ``make flat-timing`` once both runs had
                 written their parasitics
123    f71e624   CI from a clean clone, empty home folder       passed, exit 0, 32.1 min
124    f71e624   ``signoff run --release``, lane                ``SIGNOFF PASS`` (30 passed, ``record`` 20 of 20)
125    f71e624   ``signoff run --release``, top                 ``SIGNOFF PASS`` (31 passed, ``record`` 20 of 20)
=====  ========  =============================================  ============================================

Run 123 is ``.ci/run`` (``make -k ci`` at ``THREADS=4``) in a clean clone of
``f71e624`` with an empty home folder: exit 0 after 1,928 s, its
withdrawn-shape check reading all 16 netlists and its mutant check leaving
the survivors of run 121. Runs 124 and 125 ran at ``-j 8`` on the build of
runs 120 to 122.

Run 112 was the first layout of the two-pass scoreboard; its worst path at
SS was ``st_ready`` into ``u_transpose.taken_q[1]`` through four hold
buffers (+5.1 ps by the flow, +7.4 ps in run 114's ``slack``). Run 114 was
stopped after its ``power`` and ``ir`` checks failed, since the bench in
the working copy had by then gained the chains of four, which that
layout's RTL did not pass. Run 116 is the first layout of the span
scoreboard, and run 117 the same RTL after the flow's slew repair (section
Layout). Runs 118 and 119 judged the files of ``b1dd807``; ``fd4619e``
then added the bench case that kills top mutant 12 of run 119, and runs
120 and 121 judge its files. The sign-off runs ran at ``-j 8`` and the
flow at ``THREADS=8``; the own checks ran at ``THREADS=4``, those other than
flat timing beside run 120, and flat timing beside run 121 once its
parasitics were written.

Against release 1.5 (top runs 121 and 106, flat timing runs 122 and 107):

=================================  ==================  ==================
figure                             release 1.5         release 1.6
=================================  ==================  ==================
top setup at SS                    +57.2 ps            +42.9 ps
top hold at FF                     +10.9 ps            +11.5 ps
flat setup / hold                  +29.9 / +9.0 ps     +37.5 / +9.0 ps
clock insertion at SS              422.5 ps            435.4 ps
strip window SS, early / late      41.2 / 15.0 ps      49.8 / 11.6 ps
strip window FF, early / late      32.6 / 14.5 ps      40.2 / 10.0 ps
top power on the workload, TT      131.4 mW            129.2 mW
lane power on the workload, TT     23.85 mW            23.22 mW
static IR drop, top                1.51%               1.47%
port-register skew, top            23.5 ps             16.3 ps
placed cells, top                  44,097              45,336
cells added by the layout, top     16,536              16,992
synthesized cells, top             29,797              31,192
SLVT share, placed top             12.1%               14.2%
bench runs in the sign-off         55 s (top run 106)  71 s (top run 121)
=================================  ==================  ==================

The lane's power follows the workload's activity, which now includes the
chains; its layout is release 1.4's.
