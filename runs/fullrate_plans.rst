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
* The old-value merge (masked ``UNZIP`` or ``LOAD`` with ``ma`` = 0, tails
  with ``ta`` = 0, masked ``ZIP``, vstart > 0). A destination lane needs a
  second read for each row that keeps old elements, so the final pass cannot
  keep one beat a cycle there.
* The check does not model the collector entries, so the alternation of
  ports A and B for early reads is unchecked.
* The check runs one random register state per case.
