Edenton-VPU specification
=========================

Edenton-VPU is the vector register file and permute unit of one core of a
64-core RISC-V server chip. It holds 32 registers of 8,192 bits in four lane
partitions and moves their rows through a 512-bit rotating shifter. It runs at
943 ps (1.06 GHz) at SS, 0.63 V, 100 C on ASAP7, on the new memory release.
The ports, operations and configuration registers are in the interface note;
this document says how the unit works inside. Sizes and margins are derived
in the plan.

Register layout
---------------

A register is 16 rows of 512 bits. Byte B of a register (0 to 1023) lies in
row B / 64, lane (B mod 64) / 16, byte B mod 16 of that lane's 128-bit slice.
Element i of width ``sb`` bytes starts at byte ``i * sb``. A row holds
``R = 64 / sb`` elements and a slice ``L = 16 / sb``.

Each lane keeps its slice of every row in four single-port ``fakeram_256x64``
banks, in two pairs:

* the pair of row r is ``r[0]``;
* the word address is ``8 * v + r[3:1]`` for register v;
* bank ``2 * pair`` holds bytes 0 to 7 of the slice and bank ``2 * pair + 1``
  bytes 8 to 15.

So the 32 x 16 rows map one to one onto (pair, address), and the four banks
hold exactly 65,536 bits. There is no write mask on the banks, so a slice is
always written whole.

The bank rule
-------------

A lane reads at most one slice (one pair) and writes at most one slice (the
other pair) in a cycle. Conflicts are avoided by a global rule instead of by
ordering each pass:

* The top keeps a free-running cycle parity ``slot``. In a cycle with
  ``slot = s``, every lane reads only rows whose pair is s. The sequencer
  schedules reads this way for every operation, whatever gap lies between
  operations.
* Writes are self-timed in the lane. The bank write register writes in the
  first cycle in which its pair is not being read. A row written by a
  one-row-per-cycle pass arrives at the bank write register 7 cycles after its
  read, in a cycle of the other parity, so it is written at once. A row
  committed by a gather pass may wait one cycle.
* A write that is still held when the next one arrives is a bank conflict. The
  lane reports it on ``stat_conflict`` and the top counts it in
  ``BANK_STALLS``. By the rule above this never happens; a nonzero count is a
  design fault.

Because the rule is tied to the cycle and not to the pass, an idle gap of any
length between two passes, or a pass that starts on either parity, keeps the
banks free of conflicts.

Pipeline
--------

Cycle numbers follow one beat. C0 is the cycle in which the top drives the
beat's control word to the lane.

=====  ========  ===================================================================
cycle  where     what
=====  ========  ===================================================================
C0     top       control word into the lane's control port register
C1     lane      row address through the skew muxes to the bank pair
C2     lane      bank data (macro output) through skew and bypass muxes into the collector entry (the read register)
C3     lane      read registers through the shuffle or the ALU into the output port register ``shf_out``
C4     top       first half of the rotator into the shifter register
C5     top       second half of the rotator and the wire to the destination lane, into its input port register ``shf_in``
C6     lane      input port register through the merge into the write register
C7     lane      write register into the bank write register
C8     lane      bank write register to the other bank pair
=====  ========  ===================================================================

The rotate latency, from the read register (C3) to the destination write
register (C7), is 4 cycles, the port registers of both lanes included. The
top has exactly one register stage in the shifter.

Bank-write bypass. In C2 the lane compares the row that it reads with the row
held in its bank write register. On a match it takes the bank write register's
data instead of the bank's. A read issued (C1) in or after the cycle in which
the producing beat is in the write register (C7) therefore sees the new row.

Collectors. Each lane has three read ports, A, B and C, each with
``COLLECTOR_ENTRIES`` entries of 128 bits. A read names its port, and the
entry is ``row mod COLLECTOR_ENTRIES``. The schedules below never rely on more
than one entry per port, so every value from 1 to 4 gives the same schedule and
throughput; the parameter sets the lane's size. Port C holds either the old
destination row or, in two-operand operations, the first operand of the odd
row.

Old-destination path. When a beat takes the old destination, port C's entry
for that row moves with the beat's fire (C3) into a three-stage pipe in the
lane, which meets the incoming data at the merge in C6. The old row is always
read by the destination lane itself.

Operation classes and schedules
-------------------------------

An operation *needs the old value* when vstart > 0, when it is masked with
``ma`` = 0, or when ``ta`` = 0 and vl < E. Rows that hold no body element are
skipped. Rows r0 to r1 are those from the one holding element vstart to the
one holding element vl - 1.

In the tables, X(r) is a read of row r of the named register, issued in a
cycle of parity ``r[0]``. A *fire* is the C3 step of the beat that carries a
row's last read; it produces the row from the collectors.

Class 1 (``MOVE``, ``ROTATE``, ``ALU_VX``, ``SPLAT``, ``MSET``, drains), one
read a row. ``MSET`` runs over all 16 rows; its flags ride the old-destination
pipe and are written into the mask buffer in C6, so that the merges of earlier
beats still see the old mask. S(r) into port A at cycle c + (r - r0), with c of parity
``r0[0]``, fire in the same beat. ``SPLAT`` reads nothing unless it needs the
old value, in which case its one read is O(r) into port C. One row a cycle,
except the drain of a ``STORE`` with nf > 1, which reads pairs of rows at one
row every two cycles (section Transfers).

Class 2, two reads a row (``ALU_VV`` without the old value, or a one-source
operation that needs it), in pairs of rows r, r+1:

=======  ===================================  ==================================
cycle    ``ALU_VV``                           one source with old value
=======  ===================================  ==================================
c        A(r) into port A                     S(r) into port A
c+1      A(r+1) into port C                   S(r+1) into port B
c+2      B(r) into port B, fire row r         O(r) into port C, fire row r
c+3      B(r+1) into port B, fire row r+1     O(r+1) into port C, fire row r+1
=======  ===================================  ==================================

One row every two cycles. In the one-source case the fire of row r+1 takes its
first operand from port B (``ctl_fire_b``). A last single row takes cycles c and c+2, with c+1
and c+3 idle.

Class 3 (``ALU_VV`` that needs the old value): A(r) at c into port A, B(r) at
c+2 into port B, O(r) at c+4 into port C with the fire, and the next row's
first read at c+5. One row every five cycles. With one entry a port, a row
must leave the collectors before the next row's operands arrive, so rows can't
overlap. No operation of the sustained workload is in this class.

Gather passes (``UNZIP``, ``ZIP`` and the transposes of ``LOAD`` and
``STORE``). Each beat rotates by whole lanes, ``rho`` in 0 to 3, so that
destination lane j takes the slice shuffled in source lane (j - rho) mod 4. The
destination lane's write register accumulates the bytes that arrive with
their byte enables over the beats of a *step*, starting from zero at the first
beat, and commits the slice at the last beat. Each source lane reads at most
one slice a beat, of the beat's parity, and is idle otherwise. Let
``K = ceil(nf / 4)``.

``UNZIP`` of source group S into destination group D, block by block: block r
(0 to the row holding segment vl - 1) takes source group rows ``r*nf`` to
``r*nf + nf - 1`` and produces row r of every destination register. One step
for each field f and block r produces destination row (D + f, r) in all four
lanes:

* If the operation needs the old value, two cycles first, in which each lane
  reads O = (D + f, r) into port C (in the cycle of its parity).
* Then for k = 0 to K-1, for rho = 0 to 3, two cycles. In each cycle, source
  lane x serves destination lane ``j = (x + rho) mod 4`` with
  ``q = ((x - j*nf) mod 4) + 4k``. If q < nf, the source slice is
  ``s = j*nf + q`` of the block, in source group row ``g = r*nf + s/4``; the
  lane reads it if its pair matches the cycle's parity, and fires with the
  descriptor (unzip, f, s, j).

``ZIP`` of source fields S + f into destination group D: block r takes row r of
every source register and produces destination group rows ``r*nf`` to
``r*nf + nf - 1``. Number the 4*nf destination slices of the block
``t = 0 .. 4*nf - 1``: slice t lies in destination group row ``r*nf + t/4``,
lane ``t mod 4``, and draws only on source lane ``t / nf``. One step for each
block r, each rho and each c = 0 to K-1: destination lane y works on the c-th
slice t (in increasing order) with ``t mod 4 = y`` and
``t / nf = (y - rho) mod 4``, or idles if there is none or if its row holds no
body element.

* If the operation needs the old value, two cycles first, in which each working
  lane reads its own destination slice into port C.
* Then for f = 0 to nf-1, two cycles. In the cycle of parity ``r[0]``, source
  lane ``(y - rho) mod 4`` reads (S + f, r) and fires with the descriptor (zip,
  f, t) for each working lane y; the other cycle is idle. A masked ``ZIP``
  uses the descriptor (masked zip, f, t) instead.

In a masked ``ZIP`` the bit of segment i governs destination elements
``i*nf`` to ``i*nf + nf - 1``, which lie in other rows and lanes than the bit,
while the merge reads the mask buffer at the written element's position. The
source element (S + f)[i], however, sits in row r of its lane at the position
of that bit. The source lane therefore applies the mask. Its shuffle clears the
byte enables of masked-off segments, and the destination merge keeps the old
value of every byte that no beat of the step enabled. The top drives
``ctl_masked`` low for a masked ``ZIP``, so that no merge applies its own mask
bits. The old value is read for every masked ``ZIP``, under ``ma`` = 1 too,
because a byte that no beat enabled would otherwise be written as zero, which
is not the operation's result. Every working lane therefore reads its
destination slice into port C before the step's first fire.

The source lane reads its mask buffer at the fire row in C2. An ``MSET``
writes its last flags at the end of C6 of its last beat. A following masked
``ZIP`` has its first fire at least 6 cycles after that beat (decode, plan and
the two cycles of old reads), so its C2 lies after the write.

A gather pass ends with one idle cycle before the next operation, so that a
delayed bank write never meets the next operation's first write.

Shuffle descriptors. The source lane computes, for each destination byte d of
the slice, the source byte and a byte enable. With ``e = d / sb`` and
``b = d mod sb``:

* unzip (f, s, j): ``m = (j*L + e)*nf + f``; enabled when ``m / L = s``; source
  byte ``(m mod L)*sb + b``.
* zip (f, t), in source lane x: the destination element ``n = t*L + e`` is
  enabled when ``n mod nf = f`` and ``i = n / nf`` lies in ``x*L`` to
  ``x*L + L - 1``; source byte ``(i - x*L)*sb + b``.
* masked zip (f, t): as zip, and the byte is enabled only when the mask buffer
  bit of its source byte in the fire row is set. Source element i lies at
  position ``i - x*L`` of the row, where the mask bit of segment i is held. The
  mask row is read in C2 and applied to the enables in C3, behind the same
  crossbar select as the data.

Merge. In C6 the destination lane forms ``acc = be ? shf_in : (first ? 0 :
acc)`` byte by byte and records the bytes that the step has enabled so far,
``seen = be | (first ? 0 : seen)``. On a commit, element i of the slice, at
position p of row r in lane j, so ``i = r*R + j*L + p``, keeps its old value
when the beat says so and the element is not active. It is active when
``lo <= i < hi``, its bytes are in ``seen`` and, for a masked beat, its mask
bit is set. The top sets lo and hi from vstart, vl and ``ta``, and the masked
flag from ``vm`` and ``ma``. For a ``ZIP`` the range is by the destination
index, so hi is vl*nf less the first element of the destination register,
at most E.

Every step of the other operations enables every byte of its slice, so the
``seen`` record acts only in a masked ``ZIP``.

Transfers
---------

Loads. The load-store unit writes 256-bit beats into the two load staging
buffers (64 entries each), which are ping-ponged. Beat k of a load goes to
buffer ``(k / 64) mod 2``, entry ``k mod 64``. The fill reads the beats back in
the same order and sends beat k to scratch group row ``k / 2``: its bytes 0 to
15 to lane ``2*(k mod 2)`` and bytes 16 to 31 to lane ``2*(k mod 2) + 1``. The
fill enters the lanes at ``shf_in`` through a mux under each lane, one slice
per lane every other cycle, and uses only the write slots, so it moves one
beat every two cycles. Both buffers are single-port macros, so the writer
and the fill never use one buffer at the same time:

* the port writes into a buffer only once the fill has left it, so a beat
  of block n >= 2 (beats ``64*n`` to ``64*n + 63``) is taken only after the
  fill has read the whole of block n - 2, and ``ld_ready`` is low while the
  next beat's buffer still holds unread beats;
* the fill reads a buffer only once the port has left it, or after the last
  beat of the load.

``ld_ready`` is a register, so it falls one cycle after the beat that fills
the second buffer and after the last beat of the load. When the whole load is in
the scratch group, a ``MOVE`` (nf = 1) or an ``UNZIP`` (nf > 1) takes it to
the destination, with the operation's mask and policies.

Stores. For nf > 1 a ``ZIP`` first writes the source fields into the scratch
group in memory order, and a drain pass then reads the scratch rows in
order. Store beat k holds bytes ``32*k`` to ``32*k + 31`` of the data, that
is half ``k mod 2`` of row ``k / 2``. The strip captures each rotated row at
the end of C5, and the two store staging buffers (single-port, 64 entries
of 256 bits) take the beats in one of two ways.

* Split capture, for every ``STORE`` with nf = 1 (chained or drained, at most
  16 rows). The rows come at one a cycle and each row is written into both
  buffers in the cycle after its capture: bytes 0 to 31 into the low buffer
  and 32 to 63 into the high buffer, at entry r. A producer pass runs at one
  row a cycle, and 16 rows fit, so this keeps the chain latency of 3. The
  beats are read low, high, low, high once every row is in.
* Ping-pong, for every ``STORE`` with nf > 1 (up to 128 rows). Block n of 32
  rows (64 beats) goes into buffer ``n mod 2``, beat k at entry ``k mod 64``.
  The drain fills one buffer while the other sends its beats on ``st_*``,
  then the two swap.

A buffer takes one 256-bit write a cycle, so a ping-pong drain must deliver
one row every two cycles, while the bank rule lets row r be read only in a
cycle of parity ``r[0]``. The drain therefore reads the rows in pairs:
rows 2m and 2m+1 in two successive cycles, starting in a cycle of parity 0,
and the next pair four cycles after the first (gaps of 1 and 3 cycles). A
last single row takes a pair's slot alone. Two 512-bit capture registers, one
for the even and one for the odd row of a pair, hold the rows while their
four beats are written: the even row's halves in the first and second cycle
after its capture, the odd row's in the third and fourth. Beat k is thus
written in cycle ``C5(0) + 1 + k``, where C5(0) is the capture cycle of row 0,
and the buffer being filled is written in every cycle of its block. We chose
the second capture register over reading all even rows of a block before
the odd ones. That order needs a gap of 3 between the two halves of the
block, so two write cycles of every block are lost and the port falls
behind, and it no longer reads the rows in the order that the scoreboard's
same-order rule assumes.

Beats leave the buffers through a queue of 9 entries of 256 bits and the
port register, which drives ``st_data`` straight from flip-flops to keep the
port's output budget. A beat is read from its buffer once it has been
written and the buffer is not written in the next cycle. It enters the port
register at once when no older beat waits in the queue, so it is offered on
``st_*`` three cycles after the read. With one read and one write a cycle,
both macros are busy in every cycle of a long store, so the last read of a
buffer's old block and the first write of its new block fall in successive
cycles. The drain decides a pair 8 cycles before its first write, so it may
start block n >= 2 in buffer ``n mod 2`` only when at most 7 beats of block
n - 2 are still to be read and at most 10 beats of blocks 0 to n - 2 are
still to be taken. The queue and the port register then hold every beat that
must be read before the first write, whatever ``st_ready`` does. Otherwise
the drain waits at the block's first pair, and it is the only place where it
waits. ``st_ready`` only moves the port register, the queue and the counts,
and the drain sees a registered room flag.

With ``st_ready`` high in every cycle, the first beat is offered in cycle
``C5(0) + 2*min(rows, 32) + 3`` and every later beat one cycle after the one
before, so ``st_valid`` stays high from the first beat to the last. Once
offered, a beat stays on the port until it is taken. ``st_last`` marks the
last beat and the bytes past the end of the data are zero. The ``STORE``
completes three cycles after its last beat is taken.

The timing below is for the unit idle before the operation, with every load
beat offered as soon as ``ld_ready`` allows and ``st_ready`` high in every
cycle. Cycle 0 is the cycle in which the operation is taken (``issue_valid``
and ``issue_ready`` high), and a beat is taken in the cycle in which its
valid and ready are both high.

===========================================  ========================================
event                                        cycle
===========================================  ========================================
``LOAD`` nf = 8, vl = E: beats 0 to 127      6 to 133, one a cycle
``LOAD`` nf = 8, vl = E: beats 128 to 191    199 to 262
``LOAD`` nf = 8, vl = E: beats 192 to 255    327 to 390
``LOAD`` nf = 8, vl = E: done pulse          2645
``STORE`` nf = 8, vl = E: beat k offered     2131 + k or 2132 + k, k = 0 to 255
``STORE`` nf = 8, vl = E: ``st_last``        2386 or 2387
``STORE`` nf = 8, vl = E: done pulse         3 cycles after ``st_last``
===========================================  ========================================

Both take the same cycles at every eew. The store's first 2057 cycles are the
``ZIP`` of the eight fields (16 blocks of 128 cycles) and the drain's start,
and the first 74 cycles of the drain fill buffer 0. A store of more than 64
rows no longer stops the port between blocks: the 8-register store sends its
256 beats in 256 cycles, where the drain in blocks of 64 rows took 334.
A ping-pong store of at most 32 rows is slower than a split capture would be,
since its rows come at one every two cycles and its beats can only leave
once the buffer is full.

Chaining
--------

A ``STORE`` with nf = 1 or a ``MVXS`` that reads the register written by the
operation just before it, where that operation is an unmasked ``MOVE``,
``ROTATE``, ``ALU_VX``, ``ALU_VV`` or ``SPLAT`` with vstart = 0 and a vl no smaller than the
consumer's, is *chained*, since every element that the consumer reads is then
a body element of the producer and the rotated row at C5 already holds its
final value. The producer's pass then also captures its
rotated rows at the end of C5 into both store staging buffers (the split
capture of section Transfers) or, for ``MVXS``,
element 0 from the strip column under lane 0. The consumer reads no bank. Its
chain latency is 3 cycles.

Any other dependent operation reads the banks. A read of register v is issued
only once every earlier row write of v has reached its write register (C7),
where the bypass covers it. A class 1 pass that reads the rows that a class 1
pass has just written, in the same order from the same first row, starts no
earlier than 6 cycles after the producer and then keeps its rate. After a
producer of one or a few rows, the dependent's first read therefore lies 6
cycles after the producer's, the bound. Other dependents start when no write of
a register that they read is in flight. A dependent held back by a long
producer's use of the lanes waits for contention, and is outside the bound.

Latency probes
--------------

The sequencer marks the first beat of every shifter pass. A lane pulses
``stat_fire_probe`` in the cycle after its read register holds a marked beat,
and ``stat_wr_probe`` in the cycle after its write register holds one. The top
takes the difference between the first of each and keeps the largest in
``ROT_LAT``. For chaining it takes the difference between the producer's first
fire probe and the cycle in which the strip capture holds the first chained
row, or, for a dependent pass released by the scoreboard, the difference
between the producer's and the dependent's fire probes for the awaited row.
The largest is kept in ``CHAIN_LAT``.

Counters. ``SHF_BEATS`` counts the beats of shifter passes (every cycle of a
gather pass and every fire of a straight pass that moves a row through the
shifter). ``SHF_BUSY`` counts the cycles from the first to the last beat of
each pass, both included, with the idle cycles inside a pass (the gaps of a
paced drain, the old-value reads of a gather step). ``SHF_COMMITS`` counts
the destination slices that shifter passes commit to the bank write path:
one for each lane that commits a slice at the last beat of a step, so four
for a row of a straight pass. Fills of the load path, drains and the
capture of chained rows are not shifter passes that write, and commit
nothing, and so does ``MVXS``. The throughput figure of the shifter is

``shifter_bits_per_cycle = 128 x SHF_COMMITS / SHF_BUSY``

It is 512 for every one-read straight pass (class 1), 256 for class 2 and
about 102 for class 3. With the gather passes as built it is well below 512
for the transposes: a step of an ``UNZIP`` commits four slices in ``8*K``
cycles, so it gives 64 for nf = 2 to 4 and 32 above, and a ``ZIP`` gives 64
or less, lower again when the old value is read. ``SHF_BUSY`` is the right
denominator for the figure, since it is the time in which a pass holds the
shifter, whether a beat moves data or not. Drains and ``MVXS`` count in it
and add no commits, and a ping-pong drain takes two cycles a row. The ratio
of ``SHF_BEATS`` to ``SHF_BUSY`` is therefore 1 for one-read passes other
than the ping-pong drain and about one half for that drain. ``SHF_BYTES``
counts the enabled bytes and shows how much of each beat carries data; it is
kept as information, and a gather pass carries nf/8 or less of its beats'
bytes.

Lane control interface
----------------------

The lane registers every ``ctl_*`` input at the end of C0 and delays each group
to its stage. The top holds the per-operation fields constant while an
operation runs.

=================  =====  ======  ===========================================================
port               width  stage   meaning
=================  =====  ======  ===========================================================
``lane_id``        2      static  lane number j, tied at the top
``ctl_eew``        2      op      element width code
``ctl_nf``         3      op      nf - 1
``ctl_func``       4      op      ALU function
``ctl_masked``     1      op      inactive masked-off elements keep their old value (low for ``ZIP``)
``ctl_scalar``     64     op      scalar operand
``ctl_rd_valid``   1      C1      read a slice
``ctl_rd_reg``     5      C1      register
``ctl_rd_row``     4      C1      row
``ctl_rd_port``    2      C1      0 = A, 1 = B, 2 = C
``ctl_fire``       1      C3      produce a slice from the collectors
``ctl_fire_mode``  3      C3      0 pass, 1 ALU, 2 unzip, 3 zip, 4 mask set, 5 masked zip
``ctl_fire_alt``   1      C3      first operand from port C instead of A
``ctl_fire_b``     1      C3      first operand from port B instead of A
``ctl_fire_vx``    1      C3      second operand is the scalar instead of port B
``ctl_fire_row``   4      C3      row of the operands (entry select, mask buffer row)
``ctl_sh_field``   3      C3      descriptor field f
``ctl_sh_slice``   5      C3      descriptor slice s (unzip) or t (zip)
``ctl_sh_lane``    2      C3      descriptor destination lane j (unzip)
``ctl_old_take``   1      C3      move port C's entry into the old-destination pipe
``ctl_old_row``    4      C3      row of that entry
``ctl_probe``      1      C3      the beat is marked for the latency probe
``ctl_wr_valid``   1      C6      the destination role is active in this beat
``ctl_wr_first``   1      C6      first beat of a step: accumulate from zero
``ctl_wr_commit``  1      C6      last beat of a step: write the slice
``ctl_wr_old``     1      C6      inactive elements keep their old value
``ctl_wr_reg``     5      C6      destination register
``ctl_wr_row``     4      C6      destination row
``ctl_wr_lo``      11     C6      first active element index
``ctl_wr_hi``      11     C6      active elements end before this index
``ctl_wr_probe``   1      C6      the beat is marked for the latency probe
=================  =====  ======  ===========================================================

Data and status:

======================  ======  ====  =============================================
port                    width   dir   meaning
======================  ======  ====  =============================================
``shf_out``             128     out   output port register (C3 to C4)
``shf_out_be``          16      out   its byte enables
``shf_in``              128     in    input port register (end of C5)
``shf_in_be``           16      in    its byte enables
``stat_fire_probe``     1       out   registered probe pulse, see above
``stat_wr_probe``       1       out   registered probe pulse
``stat_conflict``       1       out   registered bank conflict pulse
``scan_en``             1       in    scan shift enable
``scan_in``             4       in    scan chain inputs
``scan_out``            4       out   scan chain outputs
``clk``, ``rst_n``      1       in    clock and the top's registered core reset
======================  ======  ====  =============================================

Shifter
-------

The rotator moves the 512-bit row and its 64 byte enables: output byte
``(b + amount) mod 64`` takes input byte b. The amount is ``16*rho`` for gather
beats, ``amount * sb`` bytes (mod 64) for ``ROTATE`` and 0 otherwise. The first
half of the rotator lies before the shifter register (C4) and the second half
after it (C5). Under each lane a mux selects the rotator output or the fill
data for that lane's ``shf_in``.

Clocks and resets
-----------------

``clk`` is the only clock input. ``axi_clk`` is made by ``vpu_clock_divider``:
a register samples ``axil_clk_en`` and drives the enable of the clock gate
wrapper ``vpu_clock_gate`` (an ASAP7 ICG). Counters and every core-domain
register run on ``clk``; the AXI4-Lite slave runs on ``axi_clk``. Signals pass
between the two as synchronous paths, since ``axi_clk`` is derived from ``clk``
and rises on ``clk`` edges. There are no synchronizers.

``rst_n`` is registered at the top (the reset port register). Its output gates
the ready and valid outputs and resets the core domain at the next edge, and a
copy one cycle later resets the lanes. ``axil_aresetn`` is registered on
``axi_clk`` in the same way for the AXI domain. The interface note gives what
each does.

Clock gates are instantiated through ``vpu_clock_gate`` for the collector
entries, pipeline stages with a valid, the port registers, the shifter register
and the transpose datapath. Every gate's enable comes from a register, never
straight from a port. ``scan_en`` drives every gate's test enable.

Scan
----

Full scan with ASAP7 ``SDFHx*`` flip-flops, swapped in after the floorplan and
stitched by location after the first global placement. Each lane has four
chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top joins its own chains
and the sixteen lane chains into eight chains of about equal length on its
``scan_in[7:0]`` and ``scan_out[7:0]``. In RTL the scan outputs are tied low.

Units
-----

Lane (``vpu_lane``): ``lane_banks`` (four ``lane_sram_256x64`` wrappers, skew
muxes, bypass, bank write register), ``lane_collector``, ``lane_shuffle``,
``lane_alu``, ``lane_merge`` (with the 256-bit mask buffer) and
``lane_control`` (control port registers and their delay to each stage, port
registers for the shifter, probes).

Top (``vpu_top``): ``vpu_issue`` (handshake, 96-bit operation and 64-bit
scalar capture, two-entry skid buffer), ``vpu_sequencer`` (passes, transfers,
per-lane control words, rotate amounts, the slot parity), ``vpu_scoreboard``
(writes in flight, chain start), ``vpu_shifter``, ``vpu_transpose`` (load and
store staging buffers behind ``vpu_sram_64x256``, fill and drain paths, strip
capture, scalar result), ``vpu_axil`` (slave, registers, counters, probes),
``vpu_clock_gate`` and ``vpu_clock_divider``.
