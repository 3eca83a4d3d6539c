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
the pass instead of the passes before it. After the fixes:

::

    $ python3 model/fullrate.py --check
    not planned: 168 cases, nf = 3 has no construction yet
    ... (the same for nf = 4 to 8)
    not planned: 80 cases, the old-value merge on the final pass is not planned
    88 cases pass, 0 fail, 1088 not planned (1.8 s)

    $ python3 model/fullrate.py --table
    op     nf   eew passes  scratch  cycles  bits per cycle by pass
    UNZIP   2     8      3        2      97  512 512 512
    ... (the same for every eew and for ZIP, LOAD and STORE)
    UNZIP   3     8  not planned

    $ python3 model/fullrate.py --bad tests/cases/fullrate
    exchange_rotate_off_by_half_slice.json   rejected: data: v8 byte 8 (row 0 lane 0) is f0, the model gives c4
    final_pass_read_on_wrong_parity.json     rejected: bank: lane 0 cycle 67: read of pair 0 in a cycle of parity 1
    2 of 2 bad plans rejected

==========================  =============  =============
nf = 2, full vl, any eew    gather passes  full-rate plan
==========================  =============  =============
cycles                      256            97
bits per cycle by pass      about 64       512
==========================  =============  =============

The check exits nonzero, since 1088 cases are not planned.

What is not done
----------------

* nf = 3 to 8. The same ring structure should carry over with more ring
  passes (log2 of the slices a destination draws on), but no construction
  was found or checked.
* The old-value merge. A destination lane needs a second read for each row
  that keeps old elements, so the final pass cannot keep one beat a cycle
  there.
* The check does not model collector entries, so the port alternation of
  early reads is unchecked.
* The plans need a scratch group of nf registers for ``UNZIP`` and ``ZIP``.
