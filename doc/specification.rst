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
  read, in a cycle of the other parity, so it is written at once, and so is
  every commit and every beat of a block pass (section Operation classes and
  schedules).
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

Block passes (``UNZIP``, ``ZIP`` and the transposes of ``LOAD`` and
``STORE``). Each lane has a transpose buffer, and every transpose is one pass
in which each beat moves four slices through the shifter, each committed
exactly once. ``LOAD`` runs its transpose as an ``UNZIP`` of the filled
scratch group and ``STORE`` as a ``ZIP`` into the scratch group (section
Transfers). vstart is 0 for all four (interface note, section Operations).

Blocks. Let B be the number of rows that hold a body element of the
operation, ``B = (vl - 1) / R + 1`` (vl > 0). Block r (0 to B-1) is

* for ``UNZIP``: the 4*nf source slices of group rows ``r*nf`` to
  ``r*nf + nf - 1``, numbered ``s = 0 .. 4*nf - 1``. Slice s lies in group
  row ``r*nf + s/4``, lane ``s mod 4``. The nf destination slices
  (D + f, r, j), one per field f, draw only on block slices ``j*nf`` to
  ``j*nf + nf - 1``, which are *entries* ``q = s - j*nf`` of lane j;
* for ``ZIP``: row r of the nf source registers. Number the 4*nf destination
  slices that it makes ``t = 0 .. 4*nf - 1``: slice t lies in destination
  group row ``r*nf + t/4``, lane ``t mod 4``, and draws only on the nf field
  slices (S + f, r) of source lane ``x = t / nf``, as its *block slice*
  ``u = t mod nf``.

Windows. Blocks are taken two at a time: window w (0 to W-1, ``W = ceil(B /
2)``) holds blocks ``2w`` (b = 0) and ``2w + 1`` (b = 1). A window always runs
whole; in the last window of an odd B, block 2w+1 moves but commits nothing.
Window w uses buffer slots ``2*(w mod 2) + b``.

Buffer. Each lane's transpose buffer holds four slots of eight sub-entries of
128 bits. A write takes a 128-bit slice, rotates it by a separate byte amount
for each sub-entry, and writes the enabled bytes of each sub-entry of one
slot; the amounts and enables follow from the direction, eew, nf and the
slice's index (below). A read takes one sub-entry of one slot. There is one
write and one read a cycle. Bytes written by one window are read only by that
window, and every byte that a read uses was written by the same window, so
the buffer needs no valid flags and no reset.

``UNZIP`` moves. Source lane x packs entry q before it sends it, and
destination lane j writes it into sub-entries f of its slot. Within the nf
entries of lane j, take element p of entry q as position ``P = q*L + p`` of
the lane's block; it belongs to field ``f = P mod nf`` at position
``e = P / nf`` of that field's destination slice.

* Pack (source lane, shuffle mode ``block pack``, descriptor q): the L
  elements of the entry are sorted by field, f = 0 first, and by P within a
  field. Let ``n(q, f)`` be the entry's elements of field f, ``o(q, f)`` the
  sum of ``n(q, f')`` over f' < f (the offset of field f's run), and
  ``e0(q, f)`` the position e of the run's first element.
* Write (destination lane): sub-entry f takes the packed slice rotated up by
  ``(e0(q, f) - o(q, f)) mod L`` elements, bytes enabled at positions
  ``e0(q, f)`` to ``e0(q, f) + n(q, f) - 1``.

After the nf entries of a block, sub-entry f holds the destination slice of
field f in element order.

``ZIP`` fields. Source lane x reads its field slices (S + f, r) and writes
each into the sub-entries u of the slot of its block. Field f's element i
goes to position ``n = i*nf + f`` of the lane's block, that is block slice
``u = n / L`` at position ``e = n mod L``.

* Write (source lane, in C3, from the port A entry that the same control
  word's read filled): sub-entry u
  takes field f's slice rotated by ``(o(u, f) - i0(u, f)) mod L`` elements,
  bytes enabled at positions ``o(u, f)`` to ``o(u, f) + n(u, f) - 1``. Here
  ``n(u, f)`` is the number of field f's elements that fall in block slice u,
  ``i0(u, f)`` the first of them, and ``o(u, f)`` the sum of ``n(u, f')``
  over f' < f. Sub-entry u thus holds the runs of the fields, f = 0 first.
* Unpack (source lane, shuffle mode ``block unpack``, descriptor u): output
  element e, with ``n = u*L + e``, ``f = n mod nf`` and ``i = n / nf``, takes
  the sub-entry's element at ``o(u, f) + i - i0(u, f)``. For a masked
  ``ZIP`` with ``ma`` = 0 its bytes are enabled only when the mask buffer bit
  of the lane's position i in row r is set; otherwise every byte is enabled.

Pack and unpack are descriptor modes of the lane's existing shuffle, so the
fine byte order costs no new select; the buffer adds only the per-sub-entry
byte rotators and the slot and sub-entry read select.

Beat tables. The moves of a window are 2*nf beats ``k = 0 .. 2*nf - 1`` in
successive cycles, and in each beat each of the four lanes sends one slice
and each receives one. A table for each nf and direction, generated with the
model (section Block pass timing), gives for beat k and each source lane x the block b
and the slice: s (``UNZIP``, ``s mod 4 = x``) or t (``ZIP``, ``t / nf =
x``). The destination lane is ``s / nf`` or ``t mod 4``. For nf = 4, 5 and 8
every beat of the table moves all four lanes by one amount, and the rotator
carries it (amount ``16 * ((y - x) mod 4)`` bytes). For nf = 2, 3, 6 and 7
no table can do that, so the slice select in each destination lane's strip
column takes the slice of the named source lane instead of the rotator's
output. For nf = 2, 4 and 6 the slices of one parity do not reach every
destination lane evenly, so lanes 1 and 3 read one cycle ahead of the beat
in an ``UNZIP`` (*lead*) and write one cycle behind it in a ``ZIP`` (*lag*).

Cycles, with T(w) the cycle (C1) of beat 0 of window w, always even:

* ``UNZIP`` move beat k at ``T(w) + k``. Source lane x reads group row
  ``(2w + b)*nf + s/4`` in cycle ``T(w) + k - lead(x)`` into port A for even
  k and port B for odd k, and fires it in C3 of the beat in mode block pack
  with q = s mod nf. Destination lane j writes it into slot
  ``2*(w mod 2) + b``, as entry q, at the end of C6.
* ``UNZIP`` commits: ``i = 0 .. 2*nf - 1`` at ``T(w) + 2*nf + 1 + i``, block
  ``b = (i + 1) mod 2`` and field ``f = i / 2``. The commit is a beat without
  a move: in each lane j whose slice (D + f, 2w + b, j) holds an element
  from lo to hi - 1,
  the buffer read of sub-entry f of the block's slot in C5 is merged in C6
  into the write register in place of ``shf_in``. A commit writes row
  ``2w + b`` in a cycle of that row's parity, so its write is never held.
* ``ZIP`` field reads: ``i = 0 .. 2*nf - 1`` at ``T(w) - 2*nf - 1 + i``, in
  every lane, of field ``f = i / 2`` of row ``2w + b``, ``b = (i + 1) mod
  2``, into port A, written into the block's slot in C3.
* ``ZIP`` beat k at ``T(w) + k``: source lane x reads sub-entry u of its
  block's slot in C2 and unpacks it in C3 into ``shf_out``. Destination lane
  y merges it in C6 into the write register as destination group row
  ``(2w + b)*nf + t/4`` (a lane with lag one cycle later, from a register
  that holds ``shf_in`` one cycle more), unless the slice holds no element
  from lo to hi - 1.
* Next window: ``T(w + 1) = T(w) + 2*nf`` (the windows overlap: an
  ``UNZIP``'s commits of window w run beside the moves of window w + 1, a
  ``ZIP``'s field reads of window w + 1 beside the beats of window w). A
  window in which some commit needs the old value (below) is not overlapped:
  ``T(w + 1) = T(w) + 4*nf + 2``.

Which slices commit. A block pass commits every slice that holds an
element from lo to hi - 1, masked or not, since the top does not see the
mask bits. The merge then keeps the masked-off elements where ``ma`` = 0,
and under ``ma`` = 1 they are agnostic. A row whose elements are all masked
off may therefore be written under ``ma`` = 1 (interface note, section
Operations).

Old values. A committed slice needs the old value when it holds a tail
element with ``ta`` = 0, and every committed slice of a masked pass with
``ma`` = 0 does. The destination lane reads the old slice into port C in the
cycle of the commit (``UNZIP``) or of the beat plus the lane's lag (``ZIP``),
which has the row's parity, and takes it into the old-destination pipe in C3
of the same beat. Those reads use the read slots that the next window's moves
or field reads would use, so such a window is not overlapped. A tail lies in
the last window only, so an unmasked pass with ``ta`` = 0 keeps its rate up
to the last window. A masked pass with ``ma`` = 0 runs every window alone, at
``8*nf`` slices in ``4*nf + 2`` cycles, about one commit every two cycles.

Masks. A masked ``UNZIP`` (and a masked ``LOAD``) applies the mask in the
commit's merge: the bit of element i of row r sits in the destination lane at
the element's own position (``ctl_masked`` high). A masked ``ZIP`` with ``ma``
= 0 clears the enables of masked-off segments in the unpack, where the
segment's bit sits in the source lane, and the destination merge keeps the
old value of every byte not enabled (``ctl_masked`` low). A masked ``ZIP``
with ``ma`` = 1 enables every byte: the inactive elements then take the
source value, which the interface note allows for agnostic elements.

End of a block pass and the next operation. An ``UNZIP``'s last action is its
last commit, ``T(W-1) + 4*nf``; a ``ZIP``'s is its last beat plus one cycle
(the lag lanes' write and old read). The next operation's first read comes at
least two cycles after it, so its writes land after the block pass's last
commit and every buffer slot is free for its first window. The cycles of
every pair of neighbours are in the table of section Block pass timing. A
destination row of a block pass is written in its commit's C7, 6 cycles
after the commit, and a dependent read of it is issued no earlier (the
scoreboard counts the block pass's commits as writes in flight).

Merge. In C6 the destination lane takes the slice and its byte enables from
``shf_in``, from the register that holds ``shf_in`` one cycle more (a lane
with lag), or from the buffer read register (an ``UNZIP`` commit). On a
commit, element i of the slice, at position p of row r in lane j, so
``i = r*R + j*L + p``, keeps its old value when the beat says so and the
element is not active. It is active when ``lo <= i < hi``, its bytes are
enabled and, for a masked beat, its mask bit is set. Under ``ctl_wr_old`` a
byte that is not enabled keeps its old value, whatever the other bytes of its
element do. The top sets lo and hi from vstart and vl, the old-value flag
when the slice needs the old value (section Operation classes and
schedules), and the masked flag from ``vm``. For a
``ZIP`` the range is by the destination index, so hi is vl*nf less the first
element of the destination register, at most E. Every beat of the other
operations enables every byte of its slice.

Block pass timing
~~~~~~~~~~~~~~~~~

A block pass of B blocks runs ``W = ceil(B / 2)`` windows and ``2*nf*W``
move beats. With every window overlapped, an ``UNZIP`` takes
``2*nf*(W + 1) + 1 + s`` cycles from its first read to its last commit, where
s is 1 for nf = 2, 4 and 6 (the lead) and 0 otherwise. A ``ZIP`` takes the
same when its last beat carries a body slice and fewer when it does not,
which happens at small vl. Each window that runs alone adds ``2*nf + 2``
cycles, except the last one, so an unmasked pass with ``ta`` = 0 takes the
cycles of ``ta`` = 1.

The table gives the cycles from the first read to the last commit over every
eew (a range where the eew changes them). The column alone is vl = E with
every window alone (masked, ``ma`` = 0). Rate is 128 times the commits over
the cycles of the vl = E column, and figure is the shifter figure of the
alone column (section Counters). Every pass at vl = E without old values has
a shifter figure of 512. The shifted lanes lead in an ``UNZIP`` and lag in a
``ZIP``.

=====  ==  =======  ========  ============  ======  =====  ====  ======
op     nf  shifted  vl = 1    vl = E/3 + 1  vl = E  alone  rate  figure
=====  ==  =======  ========  ============  ======  =====  ====  ======
UNZIP  2   1, 3     10        18            38      80     431   221
UNZIP  3   --       13        25            55      111    447   236
UNZIP  4   1, 3     18        34            74      144    443   245
UNZIP  5   --       21        41            91      175    450   250
UNZIP  6   1, 3     26        50            110     208    447   253
UNZIP  7   --       29        57            127     239    452   256
UNZIP  8   --       33        65            145     271    452   258
ZIP    2   1, 3     6         18            38      80     431   221
ZIP    3   --       8 to 12   25            55      111    447   236
ZIP    4   1, 3     10 to 12  34            74      144    443   245
ZIP    5   --       12 to 18  41            91      175    450   250
ZIP    6   1, 3     18 to 20  50            110     208    447   253
ZIP    7   --       16 to 26  57            127     239    452   256
ZIP    8   --       18 to 30  65            145     271    452   258
=====  ==  =======  ========  ============  ======  =====  ====  ======

The next pass. The table gives the cycles from the end of a pass to the first
read of the pass after it that the bank rule allows: after a class 1 pass in
any cycle after its last read, after a block pass no earlier than two cycles
after its last action. The sequencer reaches them when the next operation is
in the issue buffer by the first beat of the current operation's last pass
and that pass lasts at least 3 cycles: it takes the next operation in that
beat, decodes it in the next cycle and plans its first pass in the cycle of
the last beat. After a class 1 pass, the next operation's first read then
comes at least one cycle after the last read, in the first cycle of the
needed parity, and no earlier than 3 cycles after the pass's first read. A
``STORE`` or an ``MVXS`` that waits for its transfer, and a ``LOAD`` before
its fill ends, take no next operation until they complete. A block pass's last
action always lies in an even cycle. A class 1 pass from row 0 starts in an
even cycle, an ``UNZIP`` with lead reads first in the odd cycle ``T(0) - 1``,
a ``ZIP`` in ``T(0) - 2*nf - 1``, and any other ``UNZIP`` in ``T(0)``.

=====================================  =======  =====================  ==============================
end of the first pass                  class 1  ``UNZIP`` nf 3, 5, 7,  ``UNZIP`` nf 2, 4, 6 and every
                                                8                      ``ZIP``
=====================================  =======  =====================  ==============================
class 1, last read in an odd cycle     --       1                      2
class 1, last read in an even cycle    --       2                      1
block pass, last action                2        2                      3
=====================================  =======  =====================  ==============================

The model checks these joins, and every gap of up to 11 cycles beyond them,
for class 1 passes of 16 rows and of 1 row and for every block pass at vl =
E, at vl = 1 and masked with ``ma`` = 0. A class 1 pass that reads a
destination register of a block pass reads row r no earlier than the C7 of
the row's commit. At vl = E this never delays it past the wait above. Behind
an ``UNZIP`` of one window, row 0 of the last field is committed last, so a
pass that reads that field from row 0 starts 6 cycles after the last action
(4 for the field before it). Behind a masked ``ZIP`` with ``ma`` = 0 it may
wait 4 cycles.

Beat tables. The tables below are generated by the model
(``python3 model/blockplan.py --timing``) and hold the contents of
``vpu_block_table`` (``--verilog``). An entry b.s or b.t is the block and
slice that source lane x, the column, sends in beat k: s for an ``UNZIP``
and t for a ``ZIP``.

``UNZIP``:

==  ==  ======  ======  ======  ======
nf  k   lane 0  lane 1  lane 2  lane 3
==  ==  ======  ======  ======  ======
2   0   0.0     0.5     0.2     0.7
    1   0.4     0.1     0.6     0.3
    2   1.0     1.5     1.2     1.7
    3   1.4     1.1     1.6     1.3
3   0   0.0     1.5     1.6     0.11
    1   1.0     0.5     0.6     1.11
    2   0.8     0.9     0.2     0.3
    3   1.8     1.9     1.2     1.3
    4   1.4     0.1     0.10    1.7
    5   0.4     1.1     1.10    0.7
4   0   0.0     0.5     0.10    0.15
    1   0.4     0.9     0.14    0.3
    2   1.0     1.5     1.10    1.15
    3   1.4     1.9     1.14    1.3
    4   0.8     0.13    0.2     0.7
    5   0.12    0.1     0.6     0.11
    6   1.8     1.13    1.2     1.7
    7   1.12    1.1     1.6     1.11
5   0   0.0     0.9     0.10    0.19
    1   0.4     0.5     0.14    0.15
    2   1.4     1.5     1.14    1.15
    3   1.0     1.9     1.10    1.19
    4   0.8     1.13    0.18    0.3
    5   1.8     0.13    1.18    1.3
    6   1.12    0.17    0.2     1.7
    7   0.12    1.17    1.2     0.7
    8   0.16    0.1     1.6     0.11
    9   1.16    1.1     0.6     1.11
6   0   0.16    0.21    0.2     0.7
    1   0.4     0.9     0.14    0.19
    2   1.16    1.21    1.2     1.7
    3   1.4     1.9     1.14    1.19
    4   0.0     0.13    0.10    0.23
    5   0.12    0.1     0.22    0.11
    6   1.0     1.13    1.10    1.23
    7   1.12    1.1     1.22    1.11
    8   0.8     0.5     0.18    0.15
    9   0.20    0.17    0.6     0.3
    10  1.8     1.5     1.18    1.15
    11  1.20    1.17    1.6     1.3
7   0   0.0     0.9     0.18    0.27
    1   0.4     0.13    0.14    0.23
    2   1.4     1.13    1.14    1.23
    3   1.0     1.9     1.18    1.27
    4   0.8     0.17    0.26    0.3
    5   0.12    1.17    0.22    1.3
    6   0.16    0.25    0.2     0.11
    7   0.20    0.21    0.6     0.7
    8   1.20    1.21    1.6     1.7
    9   1.16    1.25    1.2     1.11
    10  0.24    0.1     0.10    0.19
    11  1.24    0.5     1.10    0.15
    12  1.12    1.5     1.22    1.15
    13  1.8     1.1     1.26    1.19
8   0   0.0     0.9     0.18    0.27
    1   0.4     0.13    0.22    0.31
    2   1.0     1.9     1.18    1.27
    3   1.4     1.13    1.22    1.31
    4   0.8     0.17    0.26    0.3
    5   0.12    0.21    0.30    0.7
    6   1.8     1.17    1.26    1.3
    7   1.12    1.21    1.30    1.7
    8   0.16    0.25    0.2     0.11
    9   0.20    0.29    0.6     0.15
    10  1.16    1.25    1.2     1.11
    11  1.20    1.29    1.6     1.15
    12  0.24    0.1     0.10    0.19
    13  0.28    0.5     0.14    0.23
    14  1.24    1.1     1.10    1.19
    15  1.28    1.5     1.14    1.23
==  ==  ======  ======  ======  ======

``ZIP``:

==  ==  ======  ======  ======  ======
nf  k   lane 0  lane 1  lane 2  lane 3
==  ==  ======  ======  ======  ======
2   0   0.0     0.2     0.5     0.7
    1   0.1     0.3     0.4     0.6
    2   1.0     1.2     1.5     1.7
    3   1.1     1.3     1.4     1.6
3   0   0.0     1.5     1.6     0.11
    1   1.0     0.5     0.6     1.11
    2   0.2     0.3     0.8     0.9
    3   1.2     1.3     1.8     1.9
    4   0.1     1.4     1.7     0.10
    5   1.1     0.4     0.7     1.10
4   0   0.0     0.5     0.10    0.15
    1   0.1     0.6     0.11    0.12
    2   1.0     1.5     1.10    1.15
    3   1.1     1.6     1.11    1.12
    4   0.2     0.7     0.8     0.13
    5   0.3     0.4     0.9     0.14
    6   1.2     1.7     1.8     1.13
    7   1.3     1.4     1.9     1.14
5   0   0.0     0.9     0.10    0.19
    1   0.4     0.5     0.14    0.15
    2   1.4     1.5     1.14    1.15
    3   1.0     1.9     1.10    1.19
    4   0.1     1.6     0.11    0.16
    5   1.1     0.6     1.11    1.16
    6   0.2     1.7     1.12    0.17
    7   1.2     0.7     0.12    1.17
    8   0.3     0.8     1.13    0.18
    9   1.3     1.8     0.13    1.18
6   0   0.2     0.7     0.16    0.21
    1   0.4     0.9     0.14    0.19
    2   1.2     1.7     1.16    1.21
    3   1.4     1.9     1.14    1.19
    4   0.0     0.10    0.13    0.23
    5   0.1     0.11    0.12    0.22
    6   1.0     1.10    1.13    1.23
    7   1.1     1.11    1.12    1.22
    8   0.5     0.8     0.15    0.18
    9   0.3     0.6     0.17    0.20
    10  1.5     1.8     1.15    1.18
    11  1.3     1.6     1.17    1.20
7   0   0.0     0.9     0.18    0.27
    1   0.4     0.13    0.14    0.23
    2   1.4     1.13    1.14    1.23
    3   1.0     1.9     1.18    1.27
    4   0.1     0.10    0.19    0.24
    5   0.5     1.10    0.15    1.24
    6   0.2     0.11    0.16    0.25
    7   0.6     0.7     0.20    0.21
    8   1.6     1.7     1.20    1.21
    9   1.2     1.11    1.16    1.25
    10  0.3     0.8     0.17    0.26
    11  1.3     0.12    1.17    0.22
    12  1.5     1.12    1.15    1.22
    13  1.1     1.8     1.19    1.26
8   0   0.0     0.9     0.18    0.27
    1   0.4     0.13    0.22    0.31
    2   1.0     1.9     1.18    1.27
    3   1.4     1.13    1.22    1.31
    4   0.1     0.10    0.19    0.24
    5   0.5     0.14    0.23    0.28
    6   1.1     1.10    1.19    1.24
    7   1.5     1.14    1.23    1.28
    8   0.2     0.11    0.16    0.25
    9   0.6     0.15    0.20    0.29
    10  1.2     1.11    1.16    1.25
    11  1.6     1.15    1.20    1.29
    12  0.3     0.8     0.17    0.26
    13  0.7     0.12    0.21    0.30
    14  1.3     1.8     1.17    1.26
    15  1.7     1.12    1.21    1.30
==  ==  ======  ======  ======  ======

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
row rule assumes (section Chaining).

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
``LOAD`` nf = 8, vl = E: done pulse          743 or 744
``STORE`` nf = 8, vl = E: beat k offered     229 + k or 230 + k, k = 0 to 255
``STORE`` nf = 8, vl = E: ``st_last``        484 or 485
``STORE`` nf = 8, vl = E: done pulse         3 cycles after ``st_last``
===========================================  ========================================

Both take the same cycles at every eew. The store's ``ZIP`` of the eight
fields runs from its first read in cycle 7 or 8 to its last commit in cycle
151 or 152 (section Block pass timing). The drain's first read follows in
cycle 158 or 159, and its first beat is offered 71 cycles after it, once
buffer 0 is full. The load's ``UNZIP`` starts only on a cycle of one slot
parity, so it runs from its first read in cycle 590 or 591, after the fill's
last beat, to its last commit in cycle 734 or 735, and the done pulse comes in
cycle 743 or 744, by the parity of the cycle in which the ``LOAD`` is taken.
A store of more than 64 rows does not stop the port between blocks: the
8-register store sends its 256 beats in 256 cycles.
A ping-pong store of at most 32 rows is slower than a split capture would be,
since its rows come at one every two cycles and its beats can only leave
once the buffer is full.

Chaining
--------

A ``STORE`` with nf = 1 or a ``MVXS`` that reads the register written by the
operation just before it, where that operation is an unmasked ``MOVE``,
``ROTATE``, ``ALU_VX``, ``ALU_VV`` or ``SPLAT`` with vstart = 0 that writes
every byte that the consumer reads, is *chained*, since the rotated row at C5
then already holds the final value of those bytes. The consumer reads its
first vl x eew/8 bytes (eew/8 bytes for ``MVXS``, which reads element 0), and
the producer writes its own first vl x eew/8 bytes or, with ``ta`` = 1, the
whole of every row that holds its body. The producer's pass then also captures its
rotated rows at the end of C5 into both store staging buffers (the split
capture of section Transfers) or, for ``MVXS``,
element 0 from the strip column under lane 0. The consumer reads no bank. Its
chain latency is 3 cycles.

Any other dependent operation reads the banks. A read of a row is issued no
earlier than the cycle in which the row's write is in its write register (C7),
where the bypass covers it, that is at least 6 cycles after the producer's
beat that fires the row. The scoreboard counts a register as written from the
cycle after such a beat is decided until 5 cycles after it.

The sequencer runs one pass at a time: every beat of a pass is decided
before the next pass starts, so the writes of one row land in the order of
their passes, and a dependent needs to wait only for the last write of each
row that it reads. The scoreboard keeps the last two writing passes as
producers. A straight pass of class 1, 2 or 3 *stands alone* when every
older write of its register still in flight when it started was to rows
that it writes itself: none was in flight (it is clean), or the pass before
it wrote the same register, was usable, and the rows that the register's
writes in flight may touch (the span, below) lie within the new pass's rows
(it covers them). A straight pass that does not stand alone is still
usable when the pass before it wrote the same register and stood alone: a
row that the later pass wrote is read after its write, and a row that only
the older pass wrote keeps the older pass's rule. The span of a pass that
stands alone is its own rows, and that of a chained pass the union of its
rows and the older pass's. The pass before the last is a usable producer
when it stood alone and the last pass is straight, since a straight pass
writes its own register alone, and on the last pass's register only when
the last pass is usable. A straight dependent (any class, but not a paced
drain) that reads the register of a usable producer may start as soon as
its read of every row that both passes touch lies at least 6 cycles after
that producer's fire of the row, for each usable producer whose register it
reads, on its first stream that reads that register. Both passes are taken
on their schedules of section Operation classes and schedules: the producer
fires row r0 + k at cycle k (class 1), 2 + 2k - (k mod 2) (class 2) or
4 + 5k (class 3) after its first beat, and the dependent reads row r0' + k
at k (class 1), 2k - (k mod 2) for its first operand and 2 + 2k - (k mod 2)
for its second operand or old value (class 2), or 5k, 5k + 2 and 5k + 4
(class 3) after its own. Over the rows that both passes touch, the read less
the fire of a row rises or falls monotonically, except between two class 2
passes, where it repeats every two rows, so the scoreboard takes the rule at
the first common row and at the last or, between two class 2 passes, at the
row after the first. A dependent then keeps its rate, since no row is read
before its write is in place. Every other register that it reads must have
no write in flight. Any other dependent, and every dependent of a block
pass or a fill, starts when no register that it reads has a write in
flight.

Chains of passes offered to an idle unit show the rule. A register
written twice or more and then read (``MOVE v1 = v2``, then ``MOVE v1 =
v4`` or ``ALU_VX v1 = v1 op x`` chained behind it, as often as wanted, then
``MOVE v3 = v1``, all over the same rows): each writer covers the one before
it, and the reader starts 6 cycles after the last writer and reads every
row 6 cycles after its fire. A dependent of the registers that the two
passes before it wrote (``MOVE v1 = v2``, ``MOVE v4 = v5``, ``ALU_VV v3 = v1
op v4``): the ``ALU_VV`` starts 4 cycles after the second ``MOVE``, where
its second operand reads row 0 of ``v4`` 6 cycles after the fire, once the
lanes allow it (up to 4 rows). Where an older pass wrote a row that the
later one did not, a dependent that reads that row waits for the older
pass's fire of it. A row whose last write is older than both producers (a
long pass, then two shorter ones over other rows of its register) keeps the
dependent to the register rule.

The sequencer takes the next operation while the current one's last pass
runs and plans its first pass in the cycle of that pass's last beat, so a
dependent can start in the cycle after it. A dependent issued in time then
starts at the row rule's distance unless the producer's use of the lanes
holds it longer (section Block pass timing, The next pass), and its read of
the row that binds lies exactly 6 cycles after the producer's fire of that
row, which is the bound. With a dependent of its own class the distance is
6 cycles behind a class 1 producer, 8 behind class 2 and 10 behind class 3,
and the lanes allow it behind a class 1 pass of up to 6 rows, a class 2
pass of up to 4 rows and a class 3 pass of up to 2 rows. For a class 1
producer from the dependent's first row the bound is 6 cycles after the
producer's first read. A dependent held back by a longer producer's use of
the lanes waits for contention, and is outside the bound.

Latency probes
--------------

The sequencer marks the first beat of every shifter pass. A lane pulses
``stat_fire_probe`` in the cycle after its read register holds a marked beat,
and ``stat_wr_probe`` in the cycle after its write register holds one. In a
block pass the write side is the destination lane's write of the marked
beat: into its transpose buffer at the end of C6 (``UNZIP``), or into its
write register (``ZIP``, a lane with lag one cycle later), whether or not
the slice is committed. The top takes the difference between the first of
each and keeps the largest in ``ROT_LAT``, so a block pass measures 4 like a
straight pass. For chaining it takes the difference between the producer's first
fire probe and the cycle in which the strip capture holds the first chained
row. Behind usable producers whose registers it reads (section Chaining),
the scoreboard gives a sample for each dependent that starts at its release:
the cycles from a producer's fire of the row that binds, the common row at
which the dependent's read comes closest to the fire, to the dependent's
read of it, as the sequencer decides them, which equals the distance between
their read registers (C3); with two such producers, the closer of the two. A release is the first cycle in which the
scoreboard lets the dependent start: the row rule's distance is reached in
that cycle, or a register that it reads was last written 6 cycles before. The
largest sample is kept in ``CHAIN_LAT``. A dependent that starts after its
release (held back by the lanes, or issued after the producer's writes are in
place), a dependent of a block pass or of a fill, and one that reads no
usable producer's register give no sample.

Counters. ``SHF_BEATS`` counts the beats of shifter passes (every move
beat of a block pass and every fire of a straight pass that moves a row
through the shifter). ``SHF_BUSY`` counts every cycle from the first to the
last beat of each pass, both included, with the idle cycles inside a pass
(the gaps of a paced drain, the cycles between the windows of a block pass
that reads old values). The field reads before a ``ZIP``'s first beat and the
commits after an ``UNZIP``'s last beat lie outside it, as do fills of the
load path. ``SHF_COMMITS`` counts the destination slices that shifter passes
commit to the bank write path from moved data, each moved slice once: four
for a row of a straight pass, one for each lane's commit of a block pass.
Fills, drains and the capture of chained rows commit nothing, and so does
``MVXS``. The throughput figure of the shifter is

``shifter_bits_per_cycle = 128 x SHF_COMMITS / SHF_BUSY``

It is 512 for every one-read straight pass (class 1) and every unmasked
block pass whose vl fills its last window, 256 for class 2 and about 102 for
class 3. A block pass whose windows run alone (a masked pass with ``ma`` = 0)
tends to ``512 * 2*nf / (4*nf + 2)`` over many windows (205 to 241). At full
vl it reads 221 to 258, because the cycles after the last beat lie outside
``SHF_BUSY`` (section Block pass timing). In a pass whose last window holds
one block the moves of the other block commit nothing. ``SHF_BUSY`` is the right
denominator for the figure, since it is the time in which a pass holds the
shifter, whether a beat moves data or not. Drains and ``MVXS`` count in it
and add no commits, and a ping-pong drain takes two cycles a row.
``SHF_BYTES`` counts the enabled bytes of the beats and is kept as
information.

Cycle count (release 1.3). ``CYCLES`` is the low word ``cycles_q`` of a 64-bit
count, and ``cycles_high_q`` holds its high word. The high word adds 1 when
``CTRL`` bit 0 is 1 and the low word is all ones, from a 32-input AND of the
low word. Both words clear with the other counters. A write to either word
is performed in the AXI domain as any write, and flips a toggle register of
its word there (``load_low_toggle_q``, ``load_high_toggle_q``), as ``CLEAR``
flips its own. The core domain compares each toggle with a copy taken at
every ``clk`` edge, so the word loads at exactly one ``clk`` edge after the
write. The load takes its data and strobes from ``w_data_q`` and
``w_strb_q``, which hold those of the last write until the next W transfer.
That transfer can come only after the write response has been taken, two
``axi_clk`` edges after the write, so the data are stable at the load edge.
A load takes the place of counting in its word, the core reset and ``CLEAR``
win over it, and a low-word load leaves the carry of the old low word to the
high word. ``cycles_snapshot_q`` is an AXI-domain register that takes the
high word, masked with the core reset, at the AR edge of a ``CYCLES`` read,
and is cleared only by the AXI reset. The read mux returns it at 0x03C. The
interface note gives the outcomes that software sees.

Lane control interface
----------------------

The lane registers every ``ctl_*`` input at the end of C0 and delays each group
to its stage. The top holds the per-operation fields constant while an
operation runs.

==================  =====  ======  ===========================================================
port                width  stage   meaning
==================  =====  ======  ===========================================================
``lane_id``         2      static  lane number j, tied at the top
``ctl_eew``         2      op      element width code
``ctl_nf``          3      op      nf - 1
``ctl_func``        4      op      ALU function
``ctl_masked``      1      op      inactive masked-off elements keep their old value (low for ``ZIP``)
``ctl_scalar``      64     op      scalar operand
``ctl_bk_zip``      1      op      block pass is a ``ZIP`` (buffer written in C3, read in C2), else an ``UNZIP`` (written in C6, read in C5)
``ctl_bk_mask``     1      op      block unpack clears the enables of masked-off segments
``ctl_bk_wr``       1      C3/C6   write the transpose buffer: the port A entry read by the same word (``ZIP``) or ``shf_in`` (``UNZIP``)
``ctl_bk_wr_slot``  2      C3/C6   slot
``ctl_bk_wr_idx``   3      C3/C6   field f (``ZIP``) or entry q (``UNZIP``)
``ctl_bk_rd``       1      C2/C5   read the transpose buffer into the buffer read register
``ctl_bk_rd_slot``  2      C2/C5   slot
``ctl_bk_rd_idx``   3      C2/C5   sub-entry: block slice u (``ZIP``) or field f (``UNZIP``)
``ctl_rd_valid``    1      C1      read a slice
``ctl_rd_reg``      5      C1      register
``ctl_rd_row``      4      C1      row
``ctl_rd_port``     2      C1      0 = A, 1 = B, 2 = C
``ctl_fire``        1      C3      produce a slice from the collectors
``ctl_fire_mode``   3      C3      0 pass, 1 ALU, 4 mask set, 6 block pack, 7 block unpack
``ctl_fire_alt``    1      C3      first operand from port C instead of A
``ctl_fire_b``      1      C3      first operand from port B instead of A
``ctl_fire_vx``     1      C3      second operand is the scalar instead of port B
``ctl_fire_row``    4      C3      row of the operands (entry select, mask buffer row)
``ctl_sh_field``    3      C3      descriptor: entry q (block pack) or block slice u (block unpack)
``ctl_old_take``    1      C3      move port C's entry into the old-destination pipe
``ctl_old_row``     4      C3      row of that entry
``ctl_probe``       1      C3      the beat is marked for the latency probe
``ctl_wr_valid``    1      C6      the destination role is active in this beat
``ctl_wr_commit``   1      C6      write the slice
``ctl_wr_old``      1      C6      inactive elements keep their old value
``ctl_wr_bk``       1      C6      merge the buffer read register instead of ``shf_in``
``ctl_wr_lag``      1      C6      merge ``shf_in`` held one cycle more
``ctl_wr_reg``      5      C6      destination register
``ctl_wr_row``      4      C6      destination row
``ctl_wr_lo``       11     C6      first active element index
``ctl_wr_hi``       11     C6      active elements end before this index
``ctl_wr_probe``    1      C6      the beat is marked for the latency probe (with ``ctl_bk_wr`` in an ``UNZIP``)
==================  =====  ======  ===========================================================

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
``clk``, ``rst_n``      1       in    clock and the top's registered core reset. A
                                      control word is taken at the first edge at
                                      which ``rst_n`` is high.
======================  ======  ====  =============================================

Shifter
-------

The rotator moves the 512-bit row and its 64 byte enables: output byte
``(b + amount) mod 64`` takes input byte b. The amount is ``16 * ((y - x) mod 4)``
for a rotated block beat, ``amount * sb`` bytes (mod 64) for ``ROTATE`` and 0
otherwise. The first half of the rotator lies before the shifter register
(C4) and the second half after it (C5). The second half is a 4:1 select of
whole lane slices in each destination lane's strip column, steered by a
registered source lane for that column: a rotation sets the four selects to
one amount, and a block beat of nf = 2, 3, 6 or 7 sets each from the beat
table, so the slice select adds no level to the C5 path. Under each lane a
mux selects the rotator output or the fill data for that lane's
``shf_in``.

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
entries, pipeline stages with a valid, the port registers, the shifter register,
the transpose datapath and every macro. Every gate's enable comes from a
register, never straight from a port, except a bank's: its gate takes the
bank's chip enable, a decode of the control port registers and the bank write
register a few gates deep (278 ps of enable setup at SS in the lane's first
release 1.2 sign-off run). A staging buffer's gate takes its registered chip
enable. A macro is therefore clocked only in cycles that access it, and its
output holds the last word read. ``scan_en`` drives every gate's test enable.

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
``lane_alu``, ``lane_merge`` (with the 256-bit mask buffer),
``lane_transpose_buffer`` (four slots of eight sub-entries, the sub-entry
rotators and the read select) and
``lane_control`` (control port registers and their delay to each stage, port
registers for the shifter, probes).

Top (``vpu_top``): ``vpu_issue`` (handshake, 96-bit operation and 64-bit
scalar capture, two-entry skid buffer), ``vpu_sequencer`` (passes, transfers,
per-lane control words, rotate amounts, the slot parity, with the beat
tables in ``vpu_block_table``, generated by the model), ``vpu_scoreboard``
(writes in flight, the last two writing passes, chain start, with the row
rule against each producer in ``vpu_scoreboard_rows``), ``vpu_shifter``, ``vpu_transpose`` (load and
store staging buffers behind ``vpu_sram_64x256``, fill and drain paths, strip
capture, scalar result), ``vpu_axil`` (slave, registers, counters, probes),
``vpu_clock_gate`` and ``vpu_clock_divider``.
