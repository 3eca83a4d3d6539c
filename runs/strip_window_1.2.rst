Strip-to-lane window built by timing
====================================

Release 1.1 met the window's late side at FF with a balance stage that put
eight buffers at points named after that build's tree. Release 1.2 finds the
points by timing instead (the plan, section Clocks): each corner's lane view
states its port registers' insertion, and the clock stage and the balance
stage read the window at both corners and delay early strip branches, in
front of their clock gate, or leaf by leaf where the early side cannot take
a whole branch. This record gives the builds that shaped the rules and the
second build that shows them working on another netlist.

Builds
------

All figures are the stages' own readings (mid arrivals, the flow's
estimates at the clock stage and its extraction at the balance stage), in
ps, "early" being how far lane port registers come before the latest strip
register (limit 60) and "late" how far after the earliest (limit 20).

================================  ==========  ==========  ==========  ==========  =======
build                             SS early    SS late     FF early    FF late     buffers
================================  ==========  ==========  ==========  ==========  =======
release 1.1 placement, first      147.0       85.1        75.1        59.7        112
rules (clock stage, scratch)
same, clock gates left out of     29.1        13.3        20.7        24.3        before
the register set                  44.5        11.6        23.6        14.8        33 after
build A, ``555f33d``, balance     54.2        9.8         44.3        11.9        0
build with release 1.1's RTL,     39.5        14.3        33.9        13.8        0
same scripts, balance
build B, room of 30 ps, balance   47.9        13.9        31.2        20.5        2
build B's ECO database, leaf by   47.9        12.6        31.2        12.9        16
leaf (scratch)
build C, ``99cf5b1``, balance     50.0        13.1        34.9        16.2        before
                                  50.0        12.9        34.9        12.9        13 after
================================  ==========  ==========  ==========  ==========  =======

* The first rules took every cell under the strip's patterns as a register,
  so the shifter columns' clock gates, which sit high in the tree, read 80
  to 108 ps early and drew four rounds of buffers in front of themselves,
  which pushed the whole columns late (147 ps early at SS). Only cells whose
  clock pin the timer lists as a register's count now.
* Grouping by leaf net put a buffer on about a hundred leaves that were 1 to
  6 ps over the aim. Grouping by clock gate moved the same registers with 33
  buffers, among them the gates of shifter columns 0 and 1, ``capture_odd``
  and ``fill_b``, the points that release 1.1's balance stage had named by
  hand.
* Build B's room check took a buffer's delay at SS as 1.5 times the need.
  The review (row Y2 of the design review) showed that a ``BUFx4f`` adds
  about 22 to 28 ps at SS whatever the need, so the check now asks for 30 ps
  of room. Build B's ``fill_c`` branch then could not be delayed whole and
  the late side stayed at 20.5 ps at FF. Judged leaf by leaf, 16 buffers met
  it (12.9 ps), but the delayed leaves lost hold on the paths into them
  (-0.1 ps at FF), so the balance stage now repairs hold before it routes
  the changed nets (423 hold buffers in that trial, +11.3 ps).

A netlist change
----------------

The second build in the table takes release 1.1's RTL, without the macro
clock gates and with its own synthesis, through the same clock scripts
(``555f33d``). Its clock stage and balance stage found every branch within
the aims and added no buffer. No clock script names an instance or a net.
That build was judged by the balance stage's own reading alone: it had no
sign-off run, so flat timing was not run on it.

Flat timing
-----------

The release build is build C with the balance stage's hold buffers held to
their slew and load limits (``823bade``, the same window). Flat timing on
its sign-off netlists and parasitics (run 69, ``runs/flat_timing_1.2.txt``):

================================  ==========  ==========
figure (ps)                       SS          FF
================================  ==========  ==========
window early side (limit 60)      48.5        36.1
window late side (limit 20)       18.2        16.6
insertion (limit 445)             427.2       --
setup, func                       +39.8       +219.6
hold, func                        +25.1       +9.0
================================  ==========  ==========

Flat timing reads the late side 5.3 ps (SS) and 3.7 ps (FF) later than
the balance stage did, within the 7 ps that the aims keep, and the early
side 1.5 ps earlier at SS.
