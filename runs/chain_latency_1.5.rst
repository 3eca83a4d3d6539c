Chain latency behind longer producers, release 1.5
==================================================

Release 1.4 released a dependent by rows only behind a class 1 producer or a
short class 2 or 3 producer (class 2 of at most 2 rows, class 3 of one row).
Behind any other straight producer the dependent waited until no write to
the register was in flight, 6 cycles after the producer's last fire, and
gave no ``CHAIN_LAT`` sample, although the lanes were free earlier. This
release applies the row rule behind every clean straight producer and
takes it at every row that can bind. The top is laid out again by the flow
from RTL; the lane is not touched.

Chain latency
-------------

An ``ALU_VV`` add of n rows (vl = nR, ``ta`` = 1) followed in the next cycle
by an ``ALU_VV`` add of the same shape that reads its destination as first
operand, from an idle unit after ``CLEAR``; with vstart = 1 both read the
old value and are class 3 passes. The dependent's read of row 0 counted from
the producer's fire of it (from the done pulses, testbench README, section
Chain latency table), and ``CHAIN_LAT`` after the pair. The same at e8,
e16, e32 and e64:

==========================  ========  ========  ========  ========
producer and dependent      n = 1     n = 2     n = 3     n = 4
==========================  ========  ========  ========  ========
class 2, ``f972ae7``        6 / 6     6 / 6     10 / 0    12 / 0
class 3, ``f972ae7``        6 / 6     12 / 0    --        --
class 2, mended             6 / 6     6 / 6     6 / 6     6 / 6
class 3, mended             6 / 6     6 / 6     --        --
==========================  ========  ========  ========  ========

The class 1 producers of release 1.4's table (``MOVE`` of 1 to 6 rows with
class 1 and class 2 dependents) still read 6 and 6 after every pair, and the
one-row producers ahead of a class 3 ``ALU_VV``, ``MSET``, an unchained
``STORE`` and ``MVXS`` still leave ``CHAIN_LAT`` at 6.

A scratch copy of the bench with the same pairs extended (class 2 of 5 and
6 rows, class 3 of 3 and 4 rows) read 10, 10, 12 and 16 cycles, with no
sample, on the mended RTL: there the producer's use of the lanes holds the
dependent beyond the rule's distance (8 behind class 2, 10 behind class 3),
the contention that the specification leaves outside the bound.

Cause and mend (specification, section Chaining):

* The term ``((last_class == 2'd0) | last_short)`` of the scoreboard's row
  rule and ``last_short`` in its sample condition are gone. The rule applies
  behind every straight producer whose register had no older write in
  flight when it started.
* The rule was taken at the first and last common rows only. Over the
  common rows the dependent's read less the producer's fire is monotonic
  for every pair of classes but two class 2 passes, where it repeats every
  two rows when their first rows differ in parity. It is now taken at the
  first common row and, between two class 2 passes, the row after it, and
  otherwise the last common row. An enumeration of every producer and
  dependent class, read stream (offset 0, 2 or 4) and first and last row of
  both passes (0 to 15) found the largest distance over all common rows at
  one of those two rows in every case.
* The sample is the distance at the row that binds, where the dependent's
  read comes closest to the fire, so a released dependent gives 6.
* A release is the first cycle in which the scoreboard allows the start:
  a register's write reaching its end no longer counts as a release when
  the start was already allowed in the cycle before. Behind a long producer
  that the lanes hold, such a drop could otherwise fall in the start cycle
  and give a sample of the lanes' wait.

Tests. The chain run's table adds, at every eew, class 2 producers of 1 to
4 rows and class 3 producers of 1 and 2 rows with dependents of their class,
and a 14-row ``ALU_VX`` at e64 (vl 105, ``ta`` = 0) with a ``MOVE`` of rows 11
to 15 (vstart 90, so it keeps old bytes) and a store of the move's
destination: the move's reads come closest to the fires at row 12, between
the common rows 11 and 13. The workload's short table adds the six
``ALU_VV`` pairs at its eew. On the RTL of ``f972ae7`` the chain run fails
with 25 errors, for example::

    ERROR cycle 28166 [chain] CHAIN_LAT is 0 after a 3-row class 2 ALU_VV at e8 and its dependent, expected 6
    ERROR cycle 32500 [chain] CHAIN_LAT is 0 after a 14-row ALU_VX at e64 and a MOVE of rows 11 to 15, expected 6

and the workload run fails on the distances. A scratch copy of that RTL
with only the short-producer condition dropped passes the class tables but
fails the ``ALU_VX`` and ``MOVE`` case, the store sending row 12's old
bytes::

    ERROR cycle 32300 [chain] store byte 768 (v26 byte 768) is 8d, expected ec: #656 STORE tag 16 e64 nf 1 vd v0 vs1 v26 ...

Every run passes on the mended RTL: the twelve runs of the sign-off's list
and ``random`` with seeds 2 to 40 at 400 operations.

Runs
----

=====  ========  =============================================  ============================================
run    commit    what                                           result
=====  ========  =============================================  ============================================
103    56c799b   bench on the RTL of ``f972ae7``, of a scratch  ``f972ae7``: ``chain`` 25 errors,
                 copy without the short-producer condition,     ``workload`` fails; scratch copy: ``chain``
                 and of the mended RTL                          6 errors (stale bytes); mended: every run
                                                                passes
104    56c799b   ``make top``, mended scoreboard                balance: setup +41.4 ps, hold +11.7 ps (flow)
105    905414a   lane whole sign-off, recorded                  ``SIGNOFF PASS`` (29 passed)
106    905414a   top whole sign-off, recorded                   ``SIGNOFF PASS`` (30 passed)
107    905414a   ``make own-checks``                            every check passes
108    907fb8a   CI from a clean clone, empty home folder       passed, exit 0, 31.7 min
109    907fb8a   ``signoff run --release``, lane                ``SIGNOFF PASS`` (30 passed, ``record`` 20 of 20)
110    907fb8a   ``signoff run --release``, top                 ``SIGNOFF PASS`` (31 passed, ``record`` 20 of 20)
=====  ========  =============================================  ============================================

Run 108 is ``.ci/run`` (``make -k ci`` at ``THREADS=4``) in a clean clone
of ``907fb8a`` with an empty home folder: exit 0 after 1,904 s, its
withdrawn-shape check reading all 16 netlists. Runs 109 and 110 ran at
``-j 8`` on the build of runs 105 to 107.

Run 104 is the flow at ``THREADS=8`` from synthesis of the top; the lane's
build and views are those of release 1.4, whose inputs did not change. Runs
105 and 106 ran at ``-j 4`` on that build, the lane first, and their lines
are in ``signoff_vpu_lane_1.5.txt`` and ``signoff_vpu_top_1.5.txt``; the
worst paths are in ``paths_905414a.txt``. Run 106's ``equiv`` notes that 12
of 28,050 compare points rest on 20,000 random cycles (13 in release 1.4),
and its ``mutants`` again could not try the survivors for equivalence (a
30-minute time-out and a memory kill).

Against release 1.4 (top runs 106 and 98, flat timing runs 107 and 99):

=================================  ==================  ==================
figure                             release 1.4         release 1.5
=================================  ==================  ==================
top setup at SS                    +61.1 ps            +57.2 ps
top hold at FF                     +9.4 ps             +10.9 ps
flat setup / hold                  +51.8 / +9.0 ps     +29.9 / +9.0 ps
clock insertion at SS              416.3 ps            422.5 ps
strip window SS, early / late      38.2 / 16.0 ps      41.2 / 15.0 ps
strip window FF, early / late      36.8 / 19.4 ps      32.6 / 14.5 ps
top power on the workload, TT      131.8 mW            131.4 mW
lane power on the workload, TT     23.9 mW             23.85 mW
static IR drop, top                1.52%               1.51%
placed cells, top                  44,971              44,097
cells added by the layout, top     17,430              16,536
synthesized cells, top             29,486              29,797
SLVT share, placed top             10.5%               12.1%
=================================  ==================  ==================

The top's worst setup paths at SS are now the scoreboard's plan-time
arithmetic, from the decoded operation to ``u_scoreboard.read_less_fire``
and ``need`` (+57.2 to +59.2 ps, four of the five worst), then ``st_ready``
to ``u_transpose.room_q[3]`` (+57.8 ps). Flat timing's worst setup path is
the store data output, ``u_transpose.head_q[0]`` through the queue's read
multiplexer to ``st_data[149]`` (+29.9 ps against the 470 ps budget).
Port slack at SS, in and out: issue and scalar 86.1 / 163.8 ps (130.9 /
170.6), load and store 54.9 / 29.9 ps (58.2 / 51.8), AXI4-Lite 488.7 /
670.7 ps (403.0 / 682.3). The lane power moved with the workload run's
longer table; the lane's layout is that of release 1.4.
