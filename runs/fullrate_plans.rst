Full-rate transpose plans
=========================

We looked for plans in which every beat of ``UNZIP``, ``ZIP`` and the
``LOAD`` and ``STORE`` transposes commits four full slices, at one beat a
cycle, and checked them with ``python3 model/fullrate.py --check``. The plans
exist in the model only.

Attempt 1: one exchange per pass, reads in the beat
---------------------------------------------------

The first construction read each lane's slice in its beat's cycle and wrote
the outputs on the beat's parity, as the bank rule needs at one beat a cycle.
Every byte then keeps its row parity through every pass, while ``UNZIP``
builds destination row m from source rows of both parities. This fails for
every nf from 2 to 8 and every width, on the bank rule. The bad plan
``final_pass_read_on_wrong_parity.json`` shows the rule in the check: with
the read timing of the first beat of pass 2 changed, the check reports
``bank: lane 0 cycle 67: read of pair 0 in a cycle of parity 1``.

Attempt 2: two ring passes for nf = 2
-------------------------------------

With early reads (one cycle ahead into the other port) for the parity, we
tried two passes that rotate by half a slice. A beat joins its four slices
in a ring, so each output takes half of two neighbouring lanes. For nf = 2
the first pass produces outputs of two lower or two upper halves in two of
its four lanes, whatever rotate it uses, and these cannot be joined into a
destination slice by the second. The failure was found by working through
the lane numbers, not by a run of the check (nf = 2, every width, the
four-full-slices rule).

Attempt 3: a lane rotation, then two ring passes
------------------------------------------------

A first pass that rotates every other block of four rows by two lanes gives
each residue class slices in both lane pairs, and then the two ring passes
close. The destination rows of a final beat must share a parity, which
fixed the grouping into blocks of four rows and the swap of rows 1 and 2.
The first runs of the check found three faults in the planner, not in the
construction: the inverse (``ZIP``) asked for the halves in the order of the
forward plan, which a half-slice rotate cannot give (``lane 0 does not hold
(144, 1, 0) for lane 1 byte 0 (rotate 8)``); and ``LOAD`` and ``STORE``,
whose first pass swaps rows in place, were checked against the order within
the pass instead of the passes before it. After the fixes, 88 cases of nf = 2 passed (every operation and width).

Attempt 4: nf = 4 and 8 as layers, intermediates in the destination
---------------------------------------------------------------------

``UNZIP`` by a power of two is a rotation of the element index bits, so it
splits into layers of two-field exchanges. Layer l pairs register slots s and
s + 2**l and runs the three passes of attempt 3 on each pair, all pairs of a
layer in one pass of 16 x nf beats. After the last layer slot f holds field
f. ``ZIP`` runs every beat backwards. We first kept the intermediate fields
in the destination group and each pair's scratch in the scratch group.

At full vl ``UNZIP``, ``ZIP`` and ``LOAD`` passed for nf = 4 and 8 and every
width. At partial vl they failed the data check, because the intermediate
layers write destination rows that hold no body element, which must keep
their old value::

    FAIL UNZIP e32 vd=8 vs1=0 nf=4 vl=1 vstart=0 vm=1 ta=1 ma=1
        data: v8 byte 64 (row 1 lane 0) is 31, the model gives a8

Every ``STORE`` of nf = 4 and 8 failed too, on issue order: its layers run
entirely in the scratch group, and the last pass of an inner exchange writes
its output over slices that the same pass reads later.

Attempt 5: intermediates in the scratch group, written in place
----------------------------------------------------------------

With the intermediates moved into the scratch group, the last pass of every
exchange writes over its own input. Every nf = 4 and 8 case failed, for
example::

    order: UNZIP pass 2 cycle 146 lane 2 reads v17 row 2 and sees the write
    of pass 2 at cycle 136, issue order needs the write of pass 1 at cycle 86

Attempt 6: a second scratch group
---------------------------------

A second group of nf registers after the scratch group for the intermediate
fields removed every in-place pass that the first fails on. All 264 cases
with nf = 2, 4 and 8 passed, but nf = 8 then clobbers 16 registers besides
the destination, half the register file.

Attempt 7: intermediates placed slot by slot
--------------------------------------------

The planner now builds the inner passes on virtual registers and places every
intermediate slice afterwards, in a free scratch slot of its own lane and row
parity. A slot is free once its slice has been read, and a slice read in
cycle r may be overwritten by a beat issued from r - 5 on, since that write is
bypassed only from 6 cycles after the beat. At one beat a cycle each lane
reads one slice a cycle, so in steady state a slice takes the slot that its
lane read in the beat's cycle, and one scratch group of nf registers is
enough. Slots are handed out in issue order. For ``STORE`` this failed at
full vl, because its last pass writes the scratch group as its result::

    no free scratch slot in lane 3 for v203 row 11 at cycle 264

For ``STORE`` the slots are therefore handed out backwards from the result
writes, which is the same problem as ``LOAD`` reversed in time. A bad plan
(``scratch_slot_overwritten_before_read.json``) shows that the check catches
a slot reused too early.

Attempt 8: a block buffer in the lane
-------------------------------------

Attempts 1 to 7 kept the datapath and moved bytes through extra passes. This
one changes the datapath instead, and runs every operation as one pass.

Destination slice (D + f, row r, lane j) of an ``UNZIP`` draws only on source
slices j*nf to j*nf + nf - 1 of block r. We give each lane a block buffer that
holds these nf slices, and a block shuffle that makes any field f of the block
from them in one cycle. In every cycle each lane then reads one source slice,
the shifter takes it to the buffer of its destination lane, and each lane
commits one destination slice from its buffer. ``ZIP`` runs the other way.
Each lane reads its own nf field slices (S + f, r) straight into its buffer,
the block shuffle makes block slice t = x*nf + u in lane x, and the beat takes
it to lane t mod 4. ``LOAD`` is an ``UNZIP`` of the scratch group and
``STORE`` a ``ZIP`` into it.

The plans are built and checked by ``python3 model/blockplan.py``, which
takes the case list, the register reference, the bank rule and the joins to
class 1 passes over every gap from ``model/fullrate.py``.

Moves through the shifter
~~~~~~~~~~~~~~~~~~~~~~~~~

A source lane x holds n(x, j) of the nf slices that lane j needs, and n
depends on nf only, not on the block. The rotator moves every lane by the
same amount, so it keeps every beat full only when n(x, x + rho) is the same
for all four lanes at each amount rho. That holds for nf = 4, 5 and 8. For
nf = 2, 3, 6 and 7 it holds in no block and in no mix of blocks, so a 4 x 4
slice crossbar in the shifter is part of the change. The planner tries the
rotator first and takes the crossbar only where the rotator leaves a beat
short.

In a cycle of parity s every lane must read a row of pair s. Lane x holds one
slice in each of the block's nf source rows, so its own reads alternate
parity, but for nf = 2, 4 and 6 the slices of one parity do not reach every
destination lane evenly. Lanes 1 and 3 then read one cycle ahead into the
other port, which is the early read of attempt 2 (the "lead" column below).
Taken two blocks at a time, the moves of each parity then form an
nf-regular bipartite multigraph between source and destination lanes, which
splits into nf full beats. For ``ZIP`` the same condition falls on the
writes, since a slice written from a beat lands at once only when its row has
the beat's parity.
There is no early write, so for nf = 2, 4 and 6 lanes 1 and 3 hold their
incoming slice one cycle longer before the merge (the "lag" column), which
needs a 144-bit register in each lane.

Commits and the bank rule
~~~~~~~~~~~~~~~~~~~~~~~~~

The nf commits of block r all write row r, so they can only go in cycles of
parity r[0], one every two cycles. We therefore pair blocks 2m and 2m + 1 in
a window: the window's 2nf beats move both blocks, and once both are in the
buffers the window's 2nf commits alternate between them, even cycles for
block 2m and odd cycles for block 2m + 1, while the next window moves. A
``ZIP`` reads the fields of a block in the same way, since they all sit in
row r. The commits of a window may start only once both blocks are in. In a
scratch version of the planner (not committed), which started a block's
commits as soon as that block was in, the check found 2 to 6 commit cycles
short of four slices at full vl for nf = 4, 6, 7 and 8, where the even or
odd stream ran dry at a window boundary.

Two windows are live at once, so the buffer has 4 slots of 8 slices (32
entries of 128 bits). A slot is taken again from the move beat one cycle
before the last commit of its block, because the new slice is written at the
end of C6 and that commit reads the slot in C5. A plain double buffer of
2 x 8 slices is too small. At nf = 8 and eew = 8 every field needs all eight
slices, the eight commits of a block span 15 cycles, and 15 more slices
arrive in that time. The most slices held at once are 31 for ``UNZIP`` nf = 8
and 23 for ``ZIP`` nf = 8.

Old values
~~~~~~~~~~

vstart > 0 is illegal for these four operations (interface note, section
Operations), so no case has it and the only boundary is the tail.

* With ``ta`` = 0 and vl < E, the slices that hold element vl - 1 keep their
  tail. The destination lane reads each old slice into port C in a read
  slot after its last move (``UNZIP``) or after the last field read
  (``ZIP``), and the commit takes it into the old-destination pipe. The nf
  old slices of an ``UNZIP`` lane all share the port C entry of row r, so
  they are read one at a time, and the last window's commits wait for them.
  Every beat is still full, and these cases pass.
* With ``ma`` = 0 every committed slice may keep masked-off elements, and
  the banks have no write mask, so every commit needs a second read. A lane
  reads one slice a cycle, so these operations can reach at most 256 bits a
  cycle. They are not planned, and the check counts them as misses.
* A masked ``ZIP`` with ``ma`` = 1 needs no old value here, because the block
  shuffle enables every byte of the slice and masked-off elements are
  agnostic.

The check
~~~~~~~~~

The check runs every read, move, buffer write, block shuffle, old take,
merge and bank write at its cycle with bytes, and compares the registers
with the reference. It fails a plan on any of these:

* the bank rule in each lane, and joined to class 1 passes before and after
  over gaps of 0 to 11 cycles;
* a beat that sends from one lane twice, or a rotator beat with two amounts;
* a slice sent more than one cycle after its read (ports A and B), or never
  sent, and a port C entry that does not hold the old slice at its take;
* a buffer read of an entry before its slice arrives, a slot beyond the
  buffer's four, or two buffer writes in one cycle;
* a write to a register outside the destination group, or to a slice that
  holds no body element;
* at full vl, any beat or commit cycle with fewer than four slices, or
  other than 16 x nf of each in a row; at a partial vl, more cycles than the
  full vl;
* a read that sees a write of its own operation.

Results of attempt 8
~~~~~~~~~~~~~~~~~~~~

At commit ``c3a0910``::

    $ python3 model/blockplan.py --check
    NOT PLANNED: 252 cases, ma = 0 keeps the old value of every masked-off element, so every committed slice needs a second read and one read a cycle gives at most 256 bits a cycle
    FAIL: 924 cases pass, 0 fail, 252 not planned (coverage misses) of 1176 (38.3 s)

    $ python3 model/blockplan.py --bad tests/cases/blockplan
    block_read_before_its_slices_arrive.json rejected: buffer: commit: lane 0 reads entry 0 of slot 1 at cycle 4 before its slice arrives
    crossbar_beat_sends_one_lane_twice.json  rejected: shape: beat at cycle 5 sends from one lane twice
    slice_written_into_a_live_slot.json      rejected: data: v8 byte 356 (row 5 lane 2) is ba, the model gives 5a
    tail_commit_without_the_old_slice.json   rejected: data: v8 byte 344 (row 5 lane 1) is f6, the model gives 93
    zip_write_on_the_wrong_parity.json       rejected: bank: lane 1 cycle 10: commit arrives while a write is held
    5 of 5 bad plans rejected

The check exits nonzero while the 252 masked cases are not planned. The
bad plans are written by ``--write-bad``.

``python3 model/blockplan.py --table`` gives the same row at every eew, and
``LOAD`` and ``STORE`` give the rows of ``UNZIP`` and ``ZIP``. Cycles run
from the first read to the last commit, so the op's figure (bits) includes
the fill. Every commit cycle in between commits four full slices (steady,
512 in every row). The table column gives the beats of one window, which
every window of a full-vl plan repeats.

=====  ==  =========  =========  =====  ====  =====  ======  ====
op     nf  network    phase      slots  peak  table  cycles  bits
=====  ==  =========  =========  =====  ====  =====  ======  ====
UNZIP  2   crossbar   lead 1,3   4      7     4      38      431
UNZIP  3   crossbar   --         4      11    6      55      447
UNZIP  4   rotator    lead 1,3   4      15    8      74      443
UNZIP  5   rotator    --         4      19    10     91      450
UNZIP  6   crossbar   lead 1,3   4      23    12     110     447
UNZIP  7   crossbar   --         4      27    14     127     452
UNZIP  8   rotator    --         4      31    16     145     452
ZIP    2   crossbar   lag 1,3    3      5     4      35      468
ZIP    3   crossbar   --         4      10    6      52      473
ZIP    4   rotator    lag 1,3    4      11    8      71      462
ZIP    5   rotator    --         4      17    10     88      465
ZIP    6   crossbar   lag 1,3    4      17    12     107     459
ZIP    7   crossbar   --         4      20    14     124     462
ZIP    8   rotator    --         4      23    16     142     462
=====  ==  =========  =========  =====  ====  =====  ======  ====

Against the gather passes and attempt 7 (``UNZIP`` at e32, full vl, the
figures of section Results below):

====  =============  =========  ==========================
nf    gather         attempt 7  attempt 8 (UNZIP and ZIP)
====  =============  =========  ==========================
2     257            97         38 and 35
4     513            387        74 and 71
8     2049           1157       145 and 142
====  =============  =========  ==========================

Prototype of the lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/block_buffer`` holds the block buffer (``lane_block_buffer``, 4
slots of 8 entries of 128 bits, one write a cycle with its request a cycle
ahead, a filled flag per entry), the block shuffle (``lane_block_shuffle``,
mode, eew code, nf - 1 code and field, 16 byte enables that are low for a
byte whose entry has not been written), and ``lane_block_transposer`` around
both. The descriptor is registered and decoded in the cycle of the read, so
that synthesis keeps only the 53 to 87 source bytes that some descriptor can
select for each output byte, not all 128. The bench drives 352 vectors, every
mode, nf from 1 to 8, eew and field, and a block with one slice missing for
each mode, nf and eew, and compares with the slices of the model's block
shuffle, the one that the plan check runs against the reference. A second
run with one expected byte flipped must fail.

At commit ``8541079`` (then under another folder name), ``make -f
runs/block_buffer/Makefile bench bench-bad synth`` gave::

    BLOCK_TRANSPOSER PASS 352 vectors
    ERROR vector 57 mode 0 eew 0 nf 5 field 1: byte 0 is 59, expected 19
    BLOCK_TRANSPOSER FAIL 1 errors in 352 vectors

Synthesis ran with ``runs/block_buffer/block_transposer.sdc``: 943 ps,
the lane's uncertainty and derates, control inputs at 300 ps, write data at
500 ps (the bank output through the skew and bypass muxes, an assumed figure)
and outputs needed 300 ps before the edge.

==============================  =================  ======================
figure (synthesis, SS)          prototype          lane at ``418de79``
==============================  =================  ======================
cells                           20,011             21,062
registers                       4,321              3,466
area (um2)                      3,180.5            5,597.2 (2,845.4 cells
                                                   and 2,751.9 of banks)
worst slack, ideal clocks (ps)  -9.3               -34.8
worst slack, layout estimate    +1.8               --
==============================  =================  ======================

The worst path runs from the eew descriptor register through the source
decode and the byte select to the byte enable register (906 ps). Of the
area, 1,275 um2 are flip-flops and clock gates and the rest is the slot and
byte select.

The prototype alone is 1.12 times the lane's standard cells. At the
specification's 52% starting utilization we estimate the lane's outline from
its floorplan run: 3,098.0 um2 of scan cells today, plus the prototype's
3,180.5 um2 with its 4,321 flops swapped to scan (0.0729 um2 each, as in the
lane) is 6,593.4 um2, which needs 12,679.7 um2 of rows. With the two bank
columns (3,109.0 um2) the core is 15,788.7 um2, 178.8 um wide at 88.29 um, and
the die is 179.3 x 88.83 um = 15,923.6 um2, against the goal of 9,040 and
today's 9,161.9. Each lane gets 76 um wider, so the row of four lanes in the
top grows by about 305 um.

What the top and the lane need besides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A 4 x 4 crossbar of 144-bit slices in the shifter for nf = 2, 3, 6 and 7,
  with a 2-bit source select per destination lane and beat. Where it sits
  in C4 and C5, next to the rotator halves, and its timing are not worked
  out.
* Sequencer tables. Every window of a full-vl plan repeats the first, so the
  sequencer needs one table of 2 x nf beats for each nf and direction, 70
  beats for ``UNZIP`` and 70 for ``ZIP``. A beat holds for each lane the read
  row in the window, the lead, the route and the buffer entry, about 40
  bits, so about 5.6 kbit in all, plus counters for the window, the commit
  stream and the slot.
* Lane control: buffer write (slot, entry, and a select between the input
  port register and the bank data), slot claim, block shuffle (mode, field,
  slot), and the write lag, about 16 bits more on the control port.
* In the lane: the write lag register and a mux in front of the merge for
  the block shuffle's output, neither in the prototype. The buffer hands a
  whole slot of 1,024 bits to the shuffle in every cycle, so it must stay in
  flip-flops and cannot move into a memory macro.
* Chaining: the specification bounds the chain latency only behind class 1
  producers. A dependent of a block pass starts, as today, when no write of
  its registers is in flight, and the first rows of a block pass are written
  only once its first window is in.

Open points of attempt 8
~~~~~~~~~~~~~~~~~~~~~~~~

* The masked cases with ``ma`` = 0 (252 of 1,176) are not planned, and the
  bound of 256 bits a cycle is by counting reads, not by a plan.
* Every commit cycle carries four slices, but an operation still takes 3 to
  17 cycles more than 16 x nf, so its figure is 431 to 473 bits a cycle. An
  operation's moves could overlap the commits of the one before it, which
  the model does not try.
* The probes would see the first write 2 x nf + 1 cycles after the first
  beat, so ``ROT_LAT`` as built would read more than 4 on these passes,
  although the path from the read register to the destination lane's buffer
  is unchanged. How the probes should mark a block pass is not settled.
* The bench ran on the RTL only, not on the netlist, and the prototype was
  not placed. The 500 ps write data budget is assumed, not taken from the
  banks' timing.
* At a partial vl the check bounds only the cycle count by the full vl's,
  and it runs one random register state per case.

The buffer alone needs a lane 1.76 times the die-area goal, so attempt 8 is
no route to closing the lane, even before the crossbar and the sequencer
tables in the top. It shows that the throughput itself can be reached with
one pass and no scratch group for every nf and width, except with ``ma`` = 0.

Results
-------

::

    $ python3 model/fullrate.py --check
    NOT PLANNED: 88 cases, nf = 3 is not a power of two, and only two-field exchanges are constructed
    NOT PLANNED: 88 cases, nf = 5 is not a power of two, and only two-field exchanges are constructed
    NOT PLANNED: 88 cases, nf = 6 is not a power of two, and only two-field exchanges are constructed
    NOT PLANNED: 88 cases, nf = 7 is not a power of two, and only two-field exchanges are constructed
    NOT PLANNED: 560 cases, the old-value merge on the final pass is not planned
    FAIL: 264 cases pass, 0 fail, 912 not planned (coverage misses) of 1176 (47.3 s)

    $ python3 model/fullrate.py --table
    op     nf   eew passes  scratch  cycles  bits per cycle by pass
    UNZIP   2     8      3        2      97  512 512 512
    UNZIP   4     8      6        4     387  512 512 512 512 512 512
    UNZIP   8     8      9        8    1157  512 512 512 512 512 512 512 512 512
    ... (the same for every eew, and for ZIP, LOAD and STORE)
    UNZIP   3     8  not planned

    $ python3 model/fullrate.py --bad tests/cases/fullrate
    ...
    6 of 6 bad plans rejected

The check exits nonzero while any case is not planned. The gather figures
below are from ``tables.build`` for ``UNZIP`` and ``ZIP`` at e32, full vl,
with the trailing idle cycle included.

====  ====================  ====================  ===============
nf    gather cycles         full-rate cycles      ratio
      (bits per cycle)      (bits per cycle)
====  ====================  ====================  ===============
2     257 (64)              97 (512 each pass)    2.6
4     513 (64)              387 (512 each pass)   1.3
8     2049 (32)             1157 (512 each pass)  1.8
====  ====================  ====================  ===============

Each pass runs at 512 bits a cycle with no bank stall, but a layered plan
moves every byte through three passes a layer, so for nf = 4 the operation
ends only 1.3 times sooner than the gather pass.

What the RTL would need
-----------------------

No RTL implements these plans. The gather passes of the specification
remain the built design.

* Lane shuffle: a split descriptor (the two fields of a slice to its two
  halves, one bit for the order), its inverse for ``ZIP``, and a half swap.
* Lane read: early reads into port B, fired from port B on the next beat,
  with ports A and B alternating. ``ctl_fire_b`` exists.
* Per-lane addressing: every lane takes its own read and write row in every
  beat. For nf = 2 these follow from counters (block, residue, parity) and
  the row swap. For nf = 4 and 8 the placed scratch slots are irregular and
  depend on vl, so the sequencer would need an address table per lane, or a
  regular placement that has not been found.
* Sequencer counters: layer, exchange pass, pair of slots and beat, and a
  scratch register field for ``UNZIP`` and ``ZIP``.
* Rotator and merge: no change. The rotate amounts are 0, 8, 24, 32, 40 and
  56 bytes.

What is not done
----------------

* nf = 3, 5, 6 and 7. The layers split only by two, so an odd factor needs
  an exchange of three, five or seven fields, which was not constructed.
  Attempt 8 plans them through the block buffer, with the slice crossbar for
  nf = 3, 6 and 7.
* The old-value merge (masked ``UNZIP`` or ``LOAD`` with ``ma`` = 0, tails
  with ``ta`` = 0, masked ``ZIP``, vstart > 0). A destination lane needs a
  second read for each row that keeps old elements, so the final pass cannot
  keep one beat a cycle there. Attempt 8 plans the tails with ``ta`` = 0 and
  the masked ``ZIP`` with ``ma`` = 1 at one beat a cycle, and vstart > 0 is
  illegal for these operations. The cases with ``ma`` = 0 remain, and one
  read a cycle bounds them at 256 bits a cycle.
* The check does not model the collector entries, so the alternation of
  ports A and B for early reads is unchecked. The check of attempt 8 follows
  ports A and B for its early reads and port C for the old slices.
* The check runs one random register state per case, and so does the check
  of attempt 8.

Release 1.1: block passes as built
----------------------------------

Attempt 8 planned each case greedily and checked what the planner chose. For
release 1.1 the specification fixes the structure instead (section Operation
classes and schedules, from Block passes to Block pass timing), and
``model/blockplan.py`` now derives every plan from it: the beat tables of
``vpu_block_table``, the pack, rotation and unpack select, and the cycles of
windows, commits, field reads and old reads. Nothing is searched per case.
The plan is the lane control words and shifter sends, and a byte-level lane
model runs them. The masked cases with ``ma`` = 0, left unplanned by attempt
8, run with every window alone and pass.

The beat tables come from an exact search over the shape of each beat. No
table exists without a shifted pair of lanes for nf = 2, 4 and 6, and lanes 1
and 3 serve. For nf = 4, 5 and 8 every beat is one rotation (nf = 4 with the
lead and lag of lanes 1 and 3), and for nf = 2, 3, 6 and 7 no set of shifted
lanes gives a rotation in every beat. The spec's cycles fit every nf.

At commit ``5970f1a``::

    $ python3 model/check.py
    block      PASS  0 failures  (14 tables, 56 selects, 2352 cases, 15792 joins, 210 dependents, 11 bad plans rejected)  68.7 s
               cases      PASS  0 of 2352 cases fail, 3 seeds each (13 s)
               neighbours PASS  0 of 15792 joins fail (1316 pairs, gaps 0 to 11) (68 s)
               dependents PASS  0 of 210 class 1 passes behind a block pass fail (69 s)
    0 of 7 checks failed
    real 2m9.394s

    $ python3 model/blockplan.py --bad tests/cases/blockplan
    select_with_a_wrong_rotation.json        rejected: select: UNZIP e16 nf 3: sub-entry 2 byte 4 holds (1, 10), the reference (1, 0)
    zip_write_on_the_wrong_parity.json       rejected: bank: lane 1 cycle 13: the write of v8 row 1 is held, its pair is read
    11 of 11 bad plans rejected

The generated ``rtl/vpu_block_table.v`` is identical to a fresh
``--verilog`` run. In a scratch testbench the simulator drove all 256 input
combinations and matched the model's tables (the table outputs, zeros outside
the beats of an nf and for ``nf_code`` 0). A copy with one ``rotated`` bit
flipped failed 16 vectors.

==========================  ==========================  ==========================
figure                      attempt 8 (greedy)          release 1.1 as built
==========================  ==========================  ==========================
cases planned               924 of 1176                 2352 of 2352
``UNZIP`` nf = 2 / 8, E     38 / 145 cycles             38 / 145 cycles
``ZIP`` nf = 2 / 8, E       35 / 142 cycles             38 / 145 cycles
shifter figure at E         512                         512
masked, ``ma`` = 0, E       not planned                 221 (nf = 2) to 258 (nf = 8)
neighbours checked          class 1 only, bank only     every pair, bytes
==========================  ==========================  ==========================

A ``ZIP`` at vl = E now takes three cycles more than in attempt 8. Its
field reads begin ``2*nf + 1`` cycles before its first beat, and its last
commit is the last beat plus the lag.

Unchecked or open:

* The lane model uses one collector entry a port. The ``ZIP`` buffer write
  in C3 is taken from port A's entry of the row read by the same word. The
  lane control interface names no entry for it, which matters only with
  more than one entry.
* With the next pass's first read one cycle after a block pass's last
  action, instead of two, the whole check also passes (scratch run, not
  committed).
* Joins and dependents run at eew 32 and one random state.
* The gather checks of ``model/check.py`` still run the release 1.0 passes.
