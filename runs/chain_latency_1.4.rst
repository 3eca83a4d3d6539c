Chain latency, STATUS and the withdrawn-shape check, release 1.4
================================================================

Release 1.3 left three faults in the top, found by reading the design against
the requirements: dependents of short producers missed the 6-cycle chain
bound and ``CHAIN_LAT`` missed them, ``STATUS`` bit 0 dropped inside an
operation, and the withdrawn-shape check did not read the netlists that ship.
The first two change the sequencer and scoreboard, which no small ECO can
carry, so the cycle count moved from its ECO patch into the RTL and bench and
the top was laid out again by the flow. The lane is unchanged.

Chain latency
-------------

A ``MOVE`` of n rows followed in the next cycle by a dependent that reads its
destination over the same vl, from an idle unit after ``CLEAR``. The first
read of the dependent, counted from the producer's first read (from the done
pulses, testbench README, section Chain latency table), at every eew:

==========================  ======  ======  ======  ======  ======  ======
producer rows n             1       2       3       4       5       6
==========================  ======  ======  ======  ======  ======  ======
class 1, ``cbc318b``        6       6       6       8       8       10
class 2, ``cbc318b``        6       8       8       10      10      12
class 1, repaired           6       6       6       6       6       6
class 2, repaired           6       6       6       6       6       6
==========================  ======  ======  ======  ======  ======  ======

``CHAIN_LAT`` after each pair read 6 for the class 1 pairs of 1 to 3 rows
and 0 for every other pair at ``cbc318b``, and reads 6 after every pair of
the table at every eew on the repaired RTL. After a one-row ``SPLAT``
followed by a class 3 ``ALU_VV`` or by ``MSET``, and after a one-row move
from element 1 followed by an unchained ``STORE`` or ``MVXS``, it read 0 and
now reads 6.

Causes. The sequencer took the next operation only once the current pass had
decided its last beat and went through decode and plan states before it could
start, so a pass started at least 4 cycles after the last read before it.
Every dependent other than a class 1 pass from the producer's first row
waited until no write to a register that it reads was in flight. The probe
took a dependent's sample only for that class 1 pass at exactly 6 cycles.

Fixes (specification, section Chaining):

* The next operation is taken during the last pass of the current one,
  decoded in the next cycle and planned in the cycle of that pass's last
  beat. Refused operations and those that write nothing retire only when the
  sequencer is idle, and a chained consumer's completion waits a cycle when
  it meets the producer's, so completions stay in order. The first bench run
  of the change lost a completion there (``issue_done tag 20 out of order,
  expected 19`` in ``chain``: a chained ``MVXS`` whose scalar was already
  captured pushed its completion in the cycle of the producer's).
* The scoreboard counts a register as written from the cycle after a write's
  decision, since a pass may now start then, and releases a straight
  dependent of a class 1 producer, or of a short class 2 or 3 producer, by
  rows: its reads of the first and last common rows must lie at least 6
  cycles after the producer's fires of them, on both classes' schedules.
* The scoreboard gives ``CHAIN_LAT`` a sample at every release behind a
  short producer: the cycles from the producer's fire of the first common
  row to the dependent's first read of it.

Independent operations after a class 1 pass now start one cycle after its
last read when they were taken in time (parity permitting, and no earlier
than 3 cycles after the pass's first read).

STATUS
------

``STATUS`` bit 0 was ``head_valid | (state != ST_IDLE) | (done_count != 0)``,
which misses the cycle in which a done entry is pushed. It is now the issue
buffer's head or any operation between take and done pulse. The ``axi`` run
reads ``STATUS`` at every AR edge of lone operations (moves of 1 to 3 rows, a
move that writes nothing, a refused operation) on both take parities. At
``cbc318b`` it failed with::

    ERROR cycle 2100 [axi] STATUS bit 0 is 0 at AR edge X + 8, where X is the take of a 3-row MOVE and its done pulse starts at X + 18: #16 MOVE tag 16 e32 nf 1 vd v3 vs1 v4 ...
    ERROR cycle 1800 [axi] STATUS bit 0 is 0 at AR edge X + 6, where X is the take of a 1-row MOVE and its done pulse starts at X + 16
    ERROR cycle 2250 [axi] STATUS bit 0 is 0 at AR edge X + 3, where X is the take of a MOVE that writes nothing and its done pulse starts at X + 4: #22 MOVE tag 22 e32 nf 1 vd v3 vs1 v4 ...

and the chain table failed with lines such as::

    ERROR cycle 19271 [chain] first read of the dependent 8 cycles after its 2-row producer's, expected 6 (done pulses 10 cycles apart): #379 ALU_VV tag 27 e8 nf 1 vd v26 vs1 v25 vs2 v4 ...
    ERROR cycle 19276 [chain] CHAIN_LAT is 0 after a 2-row move at e8 and a class 2 dependent, expected 6

``chain`` gave 72 errors, ``workload`` 8 (the distances only: its table's
``CHAIN_LAT`` reads 6 from the class 1 pairs of up to 3 rows) and ``axi`` 6.
A scratch copy of that RTL with ``pass_done | decode_done`` added to the
busy term passed the ``axi`` run. Every run passes on the repaired RTL.

Withdrawn shape
---------------

The check read a wildcard list that held the two levels' synthesis and final
netlists and the top's ``7_eco`` and ``8_balance``, and ``make signoff`` ran
it inside the lane and top targets, before the ECO wrote the shipped netlist.
It now names 16 netlists one by one, a missing one failing it: the lane's
synthesis, floorplan, final and view netlists, the top's synthesis,
floorplan, final, ``7_eco``, ``8_balance`` and view netlists, and the four
hand-off netlists. It builds the hand-off views first, and runs first among
the checks of ``make signoff`` and last in CI. Its bad case still fails with
status 1.

Mutants
-------

The lane's first whole run (95) left lane mutant 16 alive, a term of the
element-equality chain of ``lane_alu`` stuck at 0: the ``alu`` run compared
mostly unequal random operands with ``SEQ``. The run now compares a register
with itself and a splat with its own scalar at every eew; a copy of the RTL
with the whole chain stuck at 0 fails it with 40 errors, and run 97 caught
mutant 16 in ``alu``. The survivors of runs 97 and 98 are those of release
1.3 (lane 28, 91 and 98; top 6, 8, 20 and the sequencer's 103, 106 and 107,
numbered 102, 100 and 104 there), testbench README, section Mutants left
alive.

Runs
----

=====  ========  =============================================  ============================================
run    commit    what                                           result
=====  ========  =============================================  ============================================
90     cbc318b   ``make top``, RTL with the cycle count         balance: setup +39.6 ps, hold +12.7 ps (flow)
91     cbc318b   new chain and ``STATUS`` tests on that RTL     ``chain`` 72, ``workload`` 8, ``axi`` 6 errors
92     9cdabf6   ``make top``, repaired sequencer               balance: setup +43.4 ps, hold +10.4 ps (flow)
93     804a5af   top whole sign-off, recorded                   FAIL on ``levels`` alone
94     3af1639   lane whole sign-off, recorded                  FAIL on ``faults`` alone
95     f207f34   lane whole sign-off, recorded                  PASS, lane mutant 16 alive
96     f207f34   top whole sign-off                             stopped, the bench changed
97     e5d094c   lane whole sign-off, recorded                  ``SIGNOFF PASS`` (29 passed)
98     e5d094c   top whole sign-off, recorded                   ``SIGNOFF PASS`` (30 passed)
99     e5d094c   ``make own-checks``                            every check passes
100    e298c77   CI from a clean clone, empty home folder       passed, exit 0, 33.5 min
101    e298c77   ``signoff run --release``, lane                ``SIGNOFF PASS`` (30 passed, ``record`` 20 of 20)
102    e298c77   ``signoff run --release``, top                 ``SIGNOFF PASS`` (31 passed, ``record`` 20 of 20)
=====  ========  =============================================  ============================================

Run 100 is ``.ci/run`` (``make -k ci`` at ``THREADS=4``) in a clean clone
of ``e298c77`` with an empty home folder: exit 0 after 2,007 s. Its flow part
now builds both levels to the hand-off views, and its withdrawn-shape check
read all 16 netlists. ``lock`` reads N/A in the clone, which has no lock
folder beside it; it passed in the working copy in runs 97 and 98.

Runs 90 and 92 are the flow from an empty build folder at ``THREADS=8``;
each took about 10 minutes from synthesis to the balance stage. On the RTL
bench, before the sign-off runs, every run passed on the repaired RTL, and
``random`` with 13 seeds at 400 operations passed. A scratch build with
prints showed passes starting one cycle after the last beat before them (21
of 530 starts in ``chain``) and no start less than 4 cycles after the
previous pass's first beat.

Run 93's power left the lanes out (36.1 mW) and its ``levels`` check failed,
since no lane run had yet judged the lane's GDS on this build. Run 94's
fault copy of the project ran ``make check-withdrawn``, which then built the
hand-off views itself and could not in that copy; the check now reads the
16 netlists as they stand and the fault lists them all.

Against release 1.3 (top runs 98 and 88 of release 1.3, flat timing runs 99
and 85):

=================================  ==================  ==================
figure                             release 1.3         release 1.4
=================================  ==================  ==================
top setup at SS                    +27.6 ps            +61.1 ps
top hold at FF                     +6.1 ps (shift)     +9.4 ps
flat setup / hold                  +27.1 / +3.1 ps     +51.8 / +9.0 ps
clock insertion at SS              427.2 ps            416.3 ps
strip window SS, early / late      48.5 / 18.2 ps      38.2 / 16.0 ps
strip window FF, early / late      36.1 / 16.6 ps      36.8 / 19.4 ps
top power on the workload, TT      131.9 mW            131.8 mW
lane power on the workload, TT     24.0 mW             23.9 mW
static IR drop, top                1.52%               1.52%
placed cells, top                  43,999              44,971
synthesized cells, top             30,119              29,486
=================================  ==================  ==================

The worst setup paths of the top are now the load and store ports into the
staging logic (``st_ready`` to ``u_transpose.used_q[3]``, 61.1 ps), and its
worst hold path a scan input in the strip (``strip_rd_reg[16]`` to
``strip_wr_hi[34]``, 9.4 ps at FF). Of the ten worst functional setup paths
at SS in the top's report, two end in the new logic's neighbourhood: the
decode of the operation taken ahead (``op_nf`` to ``decoded_bytes[12]``,
+70.4 ps) and the scoreboard's plan-time distance (``op_nf`` to
``u_scoreboard.need[4]``, +75.6 ps). No path to the start decision or the
control word register is among them. Port slack at SS, in and out: issue and
scalar 130.9 / 170.6 ps, load and store 58.2 / 51.8 ps, AXI4-Lite 403.0 /
682.3 ps. The strip window's late side at FF, 19.4 ps of 20, is the
smallest margin left.
