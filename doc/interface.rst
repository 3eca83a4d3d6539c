Edenton-VPU interface
=====================

Edenton-VPU holds the 32 vector registers of one core (VLEN = 8,192 bits) and
executes register moves, element-wise integer operations, rotates, interleave
(zip), deinterleave (unzip) and the transposes of unit-stride and segmented
loads and stores. This note gives what is seen at the ports and in the
configuration registers, fully enough to verify the unit from it. The
micro-architecture is in the specification.

All times are in cycles of ``clk`` unless marked otherwise. A transfer on a
valid/ready pair happens at a rising ``clk`` edge at which both are high.

Ports of ``vpu_top``
--------------------

========================  =====  =====  ============================================================
port                      dir    width  meaning
========================  =====  =====  ============================================================
``clk``                   in     1      core clock, 943 ps
``rst_n``                 in     1      synchronous reset of the core domain, active low
``issue_valid``           in     1      an operation is offered
``issue_ready``           out    1      the unit takes the offered operation
``issue_op``              in     96     decoded operation, see below
``scalar_opnd``           in     64     scalar operand, taken with ``issue_op``
``issue_done_valid``      out    1      one operation has completed (one-cycle pulse, no ready)
``issue_done_tag``        out    5      tag of the completed operation
``scalar_wb_valid``       out    1      scalar result of a ``MVXS`` is offered
``scalar_wb_ready``       in     1      the core takes the scalar result
``scalar_wb_data``        out    64     scalar result, sign-extended element 0
``ld_valid``              in     1      a 256-bit load beat is offered
``ld_ready``              out    1      the unit takes the load beat
``ld_data``               in     256    load beat, bytes in memory order (byte 0 in bits 7:0)
``ld_last``               in     1      marks the last beat of a load
``st_valid``              out    1      a 256-bit store beat is offered
``st_ready``              in     1      the load-store unit takes the store beat
``st_data``               out    256    store beat, bytes in memory order
``st_last``               out    1      marks the last beat of a store
``axil_clk_en``           in     1      enable for the AXI4-Lite clock, timed on ``clk``
``axil_aresetn``          in     1      synchronous reset of the AXI4-Lite domain, active low
``axil_awvalid``          in     1      write address valid
``axil_awready``          out    1      write address ready
``axil_awaddr``           in     12     write byte address
``axil_wvalid``           in     1      write data valid
``axil_wready``           out    1      write data ready
``axil_wdata``            in     32     write data
``axil_wstrb``            in     4      write byte strobes
``axil_bvalid``           out    1      write response valid
``axil_bready``           in     1      write response ready
``axil_bresp``            out    2      write response
``axil_arvalid``          in     1      read address valid
``axil_arready``          out    1      read address ready
``axil_araddr``           in     12     read byte address
``axil_rvalid``           out    1      read data valid
``axil_rready``           in     1      read data ready
``axil_rdata``            out    32     read data
``axil_rresp``            out    2      read response
``scan_en``               in     1      scan shift enable, low in functional mode
``scan_in``               in     8      scan chain inputs
``scan_out``              out    8      scan chain outputs
========================  =====  =====  ============================================================

The AXI4-Lite channel ports (``axil_aw*``, ``axil_w*``, ``axil_b*``,
``axil_ar*``, ``axil_r*`` and ``axil_aresetn``) are timed on ``axi_clk``, the
AXI clock that the unit makes from ``clk`` and ``axil_clk_en``. The others are
timed on ``clk``.

The AXI4-Lite clock
-------------------

``axi_clk`` is ``clk`` gated by a clock gate whose enable is a register that
samples ``axil_clk_en``. The chip's clock controller drives ``axil_clk_en``
high in every other ``clk`` cycle. Let the fabric's AXI clock rise at the
``clk`` edges E(2k). Then ``axil_clk_en`` must be high when it is sampled at
edge E(2k-1), so it is launched at edge E(2k-2), two cycles ahead of the AXI
edge that it enables. The enable register holds 1 from E(2k-1) to E(2k), the
gate passes the ``clk`` pulse that starts at E(2k), and ``axi_clk`` rises at
E(2k), in phase with the fabric's clock. Its period is 1,886 ps.

A controller that drives ``axil_clk_en`` one cycle later (high when sampled at
E(2k)) puts ``axi_clk`` in antiphase with the fabric. This is a wrong
connection, and the testbench shows it as failed AXI transfers.

Operations
----------

``issue_op`` fields:

==========  =======  =============================================================
bits        field    meaning
==========  =======  =============================================================
3:0         opcode   see the operation table
7:4         func     ALU function (``ALU_VV``, ``ALU_VX``)
9:8         eew      element width: 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits
14:10       vd       destination register (first of a group)
19:15       vs1      first source register (first of a group)
24:20       vs2      second source register
29:25       vt       scratch group of ``LOAD`` and ``STORE``
32:30       nf       number of fields minus one (1 to 8 fields)
33          vm       1 = unmasked, 0 = masked by the mask buffers
34          ta       1 = tail agnostic, 0 = tail undisturbed
35          ma       1 = mask agnostic, 0 = mask undisturbed
46:36       vl       element count (segments for ``ZIP``, ``UNZIP``, ``LOAD``, ``STORE``)
57:47       vstart   first element
63:58       amount   rotate amount in elements (``ROTATE``)
68:64       tag      returned on ``issue_done_tag``
95:69       --       reserved, ignored
==========  =======  =============================================================

With ``E = 1024 / (eew bytes)`` elements in a register, ``vl`` may be 0 to E
and ``vstart`` 0 to E-1.

=======  ==========  =============================================================================
code     name        result
=======  ==========  =============================================================================
0        ``MOVE``    vd[i] = vs1[i]
1        ``ALU_VV``  vd[i] = func(vs1[i], vs2[i])
2        ``ALU_VX``  vd[i] = func(vs1[i], scalar)
3        ``ROTATE``  within each 512-bit row: vd[R*r + (p + amount) mod R] = vs1[R*r + p], R = 512/eew
4        ``ZIP``     group vd (nf registers)[i*nf + f] = register (vs1 + f)[i], i < vl
5        ``UNZIP``   register (vd + f)[i] = group vs1 (nf registers)[i*nf + f], i < vl
6        ``LOAD``    register (vd + f)[i] = memory element i*nf + f, i < vl, through scratch group vt
7        ``STORE``   memory element i*nf + f = register (vs1 + f)[i], i < vl, through scratch group vt
8        ``MVXS``    scalar_wb_data = sign-extended vs1[0]
9        ``SPLAT``   vd[i] = scalar
10       ``MSET``    mask bit of every element i = (vs1[i] is not zero)
11-15    --          illegal
=======  ==========  =============================================================================

``func``: 0 add, 1 sub (vs1 - B), 2 and, 3 or, 4 xor, 5 minu, 6 min, 7 maxu,
8 max, 9 seq, 10 sltu, 11 slt, 12 sll, 13 srl, 14 sra, 15 move B. Compares
write all ones when true and zero when false. Shifts use B modulo the element
width. B is vs2[i] or the scalar operand truncated to the element width.

Element i of a vector operation is *body* when vstart <= i < vl and, for a
masked operation, its mask bit is set. Body elements are written. Elements
below vstart are never written. Elements from vl up are tail elements, and
masked-off elements are inactive. A tail element is left unchanged when
``ta`` = 0 and may be written with the operation's result when ``ta`` = 1;
likewise for inactive elements and ``ma``. A row of 512 bits that holds no
element from vstart to vl - 1 (for ``ZIP``, no destination element from
vstart*nf to vl*nf - 1) is never written, and under ``ma`` = 0 nor is a row
whose elements are all masked off. Under ``ma`` = 1 such a row may be
written, since its elements are agnostic. ``vl`` = 0 writes nothing and completes.

Mask bits are held in the lanes' mask buffers, one bit per element position of
a register. ``MSET vs1`` sets the bit of every element i at width eew to
whether vs1[i] is not zero; it ignores vl, vstart, vm, ta and ma. Compares
therefore make masks directly. A masked operation uses the
bit of its element i at its own eew, so ``MSET`` must be given the same eew.
For ``ZIP``, ``UNZIP`` and ``LOAD`` the bit of segment i masks the whole
segment. In ``UNZIP`` and ``LOAD`` it masks element i of every field, and in
``ZIP`` it masks elements i*nf + f of the destination group for every field f.
The body of a ``ZIP`` is therefore the elements i*nf + f with i < vl whose
segment bit is set, and its tail is the destination group's elements from
vl*nf up.

``ZIP``, ``UNZIP``, ``LOAD`` and ``STORE`` take register groups of ``nf``
registers. The source, destination and scratch groups of one of these
operations must not overlap and must lie within v0 to v31. Other operations
may name one register as source and destination. ``ZIP``, ``UNZIP``,
``LOAD`` and ``STORE`` need ``vstart`` = 0, and ``STORE`` must be unmasked. The
scratch group vt of ``LOAD`` and ``STORE`` holds no defined value afterwards.
An operation that breaks one of these rules, or has an illegal opcode, is
counted in ``ERRORS``, changes no register and completes with its tag.

``LOAD`` takes ceil(vl * nf * eew / 256) beats from the load port, in memory
order, and ``ld_last`` must mark the last of them. A refused ``LOAD`` takes no
beats, so the load-store unit must send none for it. The unit stages the beats
in two buffers of 64 beats. Beats 0 to 127 can be taken one a cycle. A beat
of a later block of 64 (beats ``64*n`` to ``64*n + 63``, n >= 2) is taken only
once the unit has moved the whole of block n - 2 into its registers, which
it does at one beat every two cycles, so ``ld_ready`` may go low between
blocks. A beat with ``ld_last``
that comes early ends the load, and the bytes not received are taken as the
scratch group held them. If the last expected beat lacks ``ld_last``, the load
ends there all the same. Both cases are counted in ``ERRORS``.

``STORE`` sends ceil(vl * nf * eew / 256) beats in memory order: beat k holds
bytes ``32*k`` to ``32*k + 31`` of the data (element i*nf + f of width eew at
byte ``(i*nf + f) * eew / 8``). Bytes of the last beat past the end of the data
are zero, and ``st_last`` is high on the last beat. A beat, once offered,
stays on the port unchanged until it is taken. While ``st_ready`` is high in
every cycle, ``st_valid`` is high in every cycle from the first beat to the
last. When the port holds beats back, the unit waits as well, and a store
may then pause between beats after ``st_ready`` returns.

With the unit idle and ``st_ready`` always high, a ``STORE`` with nf = 8 and
vl = E offers beat k in cycle 229 + k or 230 + k after the cycle in which
it is taken (the drain starts on a cycle of a fixed slot parity, so the
offset follows the parity of that cycle), and its done pulse comes three
cycles after ``st_last``. A
``LOAD`` with nf = 8 and vl = E, with each beat offered as soon as
``ld_ready`` allows, takes beats 0 to 127 in cycles 6 to 133, beats 128 to
191 in cycles 199 to 262 and beats 192 to 255 in cycles 327 to 390, and its
done pulse comes in cycle 743 or 744 (the unzip of the filled scratch group
starts on a cycle of a fixed slot parity, so this cycle too follows the
parity of the cycle in which the ``LOAD`` is taken). Both hold at every eew.

Operations complete in issue order. ``issue_done_valid`` pulses for one cycle
with the tag once every register write of the operation has reached the
banks, the last store beat has been taken, or the scalar result has been
taken. The core must accept every pulse.

Ordering and shared resources
-----------------------------

* Operations execute one after another in issue order. A later operation sees
  every register write of an earlier one. This holds for chained operations
  too: a ``STORE`` or ``MVXS`` that reads the register written by the
  operation just before it takes the rows from the shifter, and a dependent
  lane operation reads them through the bank-write bypass.
* ``issue_ready`` may stay high while a ``LOAD`` or ``STORE`` is in flight; the
  unit holds up to two operations in its issue buffer, besides one that the
  sequencer has taken from the buffer and decoded ahead and the one that
  executes.
* ``ld_ready`` is high only while a ``LOAD`` is executing and a staging buffer
  has room. Load beats offered at other times wait.
* ``st_valid`` is high only while a ``STORE`` drains. A store holds its beats
  until they are taken.
* Only one ``MVXS`` result is outstanding at a time. The unit waits for
  ``scalar_wb_ready`` before it completes the ``MVXS``.

Configuration and counters
--------------------------

The AXI4-Lite slave has a 12-bit byte address space of 32-bit registers.
Access is by whole words at addresses that are multiples of 4; ``axil_wstrb``
selects the bytes written of a read-write register.

=======  ===============  ======  ==================================================================
address  name             access  meaning
=======  ===============  ======  ==================================================================
0x000    ``ID``           RO      0x5650_5531
0x004    ``CTRL``         RW      bit 0: counters enabled (reset 1)
0x008    ``STATUS``       RO      bit 0: 1 for a read whose AR transfer is at an edge after the one
                                  at which an operation is taken, up to and including the edge that
                                  starts its done pulse; bit 1: core domain in reset
0x00C    ``CLEAR``        WO      writing bit 0 as 1, with ``axil_wstrb`` bit 0 set, clears every
                                  counter and probe
0x010    ``CYCLES``       RW      ``clk`` cycles while enabled, low word (reset 0)
0x014    ``OPS``          RO      operations completed
0x018    ``SHF_BEATS``    RO      shifter beats (rows that a pass moves through the shifter)
0x01C    ``SHF_BUSY``     RO      cycles from the first to the last beat of each pass
0x020    ``SHF_BYTES``    RO      bytes marked valid in shifter beats
0x024    ``BANK_STALLS``  RO      cycles in which a lane saw a bank conflict
0x028    ``ROT_LAT``      RO      largest rotate latency measured, in cycles
0x02C    ``CHAIN_LAT``    RO      largest chain latency measured, in cycles
0x030    ``ERRORS``       RO      operations refused and loads with a wrong ``ld_last``
0x034    ``SCRATCH``      RW      plain read-write register (reset 0)
0x038    ``SHF_COMMITS``  RO      destination slices committed by shifter passes
0x03C    ``CYCLES_HI``    RW      high word of the cycle count; a read returns the snapshot (reset 0)
=======  ===============  ======  ==================================================================

Bits not listed read 0, and a read of ``CLEAR`` returns 0.

The cycle count is 64 bits, with ``CYCLES`` as its low word and ``CYCLES_HI``
as its high word. The other counters are 32 bits. Every counter wraps, the
cycle count from all ones to 0, and counts while ``CTRL`` bit 0 is 1. The
probes take samples only while ``CTRL`` bit 0 is 1.
``SHF_COMMITS`` counts one for each lane that commits a slice of a shifter
pass (four for a row of a straight pass). Loads, stores and ``MVXS`` commit
nothing through the shifter, except the ``MOVE``, ``UNZIP`` and ``ZIP``
passes inside ``LOAD`` and ``STORE``. The throughput figure of the shifter is
128 x ``SHF_COMMITS`` / ``SHF_BUSY`` bits per cycle.

* A read of an unmapped address (0x040 and up) returns 0 with ``SLVERR``
  (2'b10); a write to an unmapped or read-only address changes nothing and
  returns ``SLVERR``. Other accesses return ``OKAY``.
* The write address and write data channels are independent. A write is
  performed when both have been taken; ``axil_bvalid`` rises in the next
  ``axi_clk`` cycle. One write and one read may be outstanding.
* A write and a read of one register accepted at the same ``axi_clk`` edge:
  the read returns the value from before the write.
* A counter read returns the value that it holds just before the ``clk``
  edge at which ``axil_arvalid`` and ``axil_arready`` are both high.
* A ``CLEAR`` write taken at an edge makes every counter and probe read 0 at
  the next edge; counting resumes from 0 after it.

The 64-bit cycle count
~~~~~~~~~~~~~~~~~~~~~~

This section holds from release 1.3. At 1.06 GHz a 32-bit count wraps every
4.05 s, so the count has a high word, and both words are writable, as RISC-V's
``mcycle`` and ``mcycleh`` are.

* Counting. At every ``clk`` edge at which ``CTRL`` bit 0 is 1, the low word
  adds 1. The high word adds 1 at the same edge when the low word is
  0xFFFF_FFFF before it (the carry), so the low word wraps to 0 and the high
  word counts on. With ``CTRL`` bit 0 at 0 neither word changes and no carry
  is taken. The count wraps from 0xFFFF_FFFF_FFFF_FFFF to 0.
* Clearing. The core reset and a ``CLEAR`` write clear both words at the
  edges where they clear the other counters.
* Writes. A write to ``CYCLES`` or ``CYCLES_HI`` that is performed at an
  ``axi_clk`` edge sets that word at the next ``clk`` edge, which is the edge
  at which a ``CLEAR`` written there would clear the counters. Each byte whose
  ``axil_wstrb`` bit is 1 takes the written byte, and each other byte keeps
  the value that it holds just before that edge. The word does not count at
  that edge, and the count goes on from the new value at the following edges.
  The write returns ``OKAY``. If the core domain is in reset at that edge, the
  reset wins and the write is lost.
* Reads. A read of ``CYCLES`` returns the low word as it holds just before
  the edge of its AR transfer, as for every counter. At that edge the high
  word, as it holds just before it, is copied
  into a snapshot register in the AXI domain, masked as the low word is (0
  while the core domain is in reset). A read of ``CYCLES_HI`` returns the
  snapshot, or 0 while the core domain is in reset. Software reads
  ``CYCLES`` first and ``CYCLES_HI`` second, and the two words are then one
  value of the 64-bit count, whatever happened between the two reads.
* The snapshot is 0 after the AXI reset and is changed only by a ``CYCLES``
  read and by the AXI reset. A ``CLEAR`` write, the core reset and writes to
  either word leave it as it is. Before the first ``CYCLES`` read after an AXI
  reset, ``CYCLES_HI`` reads 0.

Requests that meet at one edge have these outcomes:

=======================================  ====================================================================
requests at one edge                     outcome
=======================================  ====================================================================
read and write of ``CYCLES``             The read returns the low word from before the write, and the snapshot
                                         takes the high word from before it. The written value is seen from
                                         the next ``axi_clk`` edge.
read and write of ``CYCLES_HI``          The read returns the snapshot, which the write does not change. The
                                         written high word is captured by the next ``CYCLES`` read.
``CLEAR`` and a word write               They never take effect at one ``clk`` edge, because the slave
                                         performs one write at a time and a write takes effect at the first
                                         ``clk`` edge after it is performed. They take effect in the order of
                                         the writes.
write of ``CYCLES_HI`` and a carry       The high word takes the written value and the carry is dropped. The
                                         low word wraps to 0.
write of ``CYCLES`` and a carry          The low word takes the written value, and the high word still adds the
                                         carry of the low word from before the edge.
read of ``CYCLES`` and ``CLEAR``         A ``CYCLES`` read at the ``axi_clk`` edge at which a ``CLEAR`` write is
                                         performed returns the low word from before the clear, and the
                                         snapshot takes the high word from before it. A later ``CYCLES_HI``
                                         read returns that high word.
core reset and a word write              The reset wins, and the write is lost.
=======================================  ====================================================================

A pair read with a ``CLEAR``, a core reset or counting between the two reads
is the pair from the ``CYCLES`` read. After an AXI reset between the two reads,
``CYCLES_HI`` reads 0, since the snapshot is cleared.

``ROT_LAT`` holds the largest number of cycles, over the passes since the last
clear, from the cycle in which a pass's first row is in a lane's read register
to the cycle in which it is in the destination lane's write register; the
bound is 4. ``CHAIN_LAT`` holds the largest number of cycles from the
cycle in which a producer's row is in its read register to the cycle in which a
chained consumer holds it: for a ``STORE`` or ``MVXS`` the strip capture
register, for another dependent its own read register, taken at the row
whose read comes closest to its write. A dependent counts when it starts in
the first cycle in which the writes of the rows that it reads allow it
(specification, section Latency probes), not when the lanes or a late issue
hold it longer. The bound is 6, and such a dependent meets it exactly.

Resets
------

``rst_n`` is sampled at every ``clk`` edge. If it is low at edge E0, then:

* A transfer that completes at E0 is void on both sides, since ``rst_n`` also
  resets the core's issue stage and the load-store unit's vector ports.
* From the cycle after E0, ``issue_ready``, ``issue_done_valid``,
  ``scalar_wb_valid``, ``ld_ready`` and ``st_valid`` are low.
* At E1 the core domain of the top resets: the issue buffer, the sequencer,
  the scoreboard, the staging buffer pointers, the scalar result and every
  counter and probe. The lanes' pipelines reset at E2, from a second register
  stage of the reset. The contents of the vector registers and mask buffers
  are kept, except that each 128-bit lane slice of a row whose write was in
  flight at E0 holds its old or its new value, so such a row may mix them.
* The minimum length is 2 cycles (rst_n low at two successive edges).
* After the first edge at which ``rst_n`` is high again, ``issue_ready`` is
  high in the next cycle, so an operation offered in the first cycle after
  reset is taken.

The AXI domain is not touched by ``rst_n``, and AXI transfers go on. A read
whose AR transfer is at an edge from E1 up to and including the first edge at
which ``rst_n`` is sampled high sees the core domain in reset, so counters
read 0 and ``STATUS`` bit 1 is set.

``axil_aresetn`` is sampled at every ``axi_clk`` edge. If it is low at edge A0,
a transfer at A0 is void, the AXI outputs ``axil_awready``, ``axil_wready``,
``axil_bvalid``, ``axil_arready`` and ``axil_rvalid`` are low from the next
cycle, and at A1 the AXI domain resets: ``CTRL`` and ``SCRATCH`` return to
their reset values and transfers in progress are dropped. The minimum length is
2 ``axi_clk`` cycles. The core domain is not touched, except that counting
follows ``CTRL`` bit 0, which is 1 after reset. Neither reset stops
``axi_clk``.
