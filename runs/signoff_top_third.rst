Third sign-off run of the top
=============================

A whole run (``signoff run -j 6 signoff/vpu_top.toml --record``) on the top
of commit ``6a79a5f`` before its ECO stage existed: M8 at 10 um with stacks
as wide as the strap under the middle pair, the lanes' scan chains entered
first, and a buffer on every bare port. Its own verdict::

    SIGNOFF FAIL vpu_top (not signed off): 24 passed; failed: rtl, drc, electrical, levels; open: ir

What it showed:

* ``equiv`` and ``rtl`` pass. With the lanes' scan inputs wired in the RTL
  as the chains run, no macro input differs, and the 21 sequencer registers
  that were undecided rest on random runs (3 of 20,004 compare points).
  ``rtl`` failed only on its stale pending rows.
* ``electrical``: the port buffers pass. Five pins on one ``scan_en`` branch
  were over Liberty's 320 ps transition limit (worst ``load_slew20273/A``,
  340.8 ps), behind a hold buffer (HB1xp67) driving 18 fF.
* ``ir`` could not run: the committed feed points were those of the old
  grid (``power.sources: ['M9', 21.182, 17.0] lies on no wire of VDD``).
  With regenerated feed points, ``--only power,ir`` on the same layout read
  1.52% (VDD) and 2.04% (VSS) against 2.5%, and 158.8 mW.
* ``drc``: 88 markers of ``M6.W.2`` (``Max. vertical width of M6 : 640nm``)
  in 159 of 793 windows, at y = 35.69 um over the lanes: pdngen's fill
  beside the wide stacks, 1.77 um tall on M6.
* ``levels``: the lane's passing run had gone stale, since the lane's
  bench reads ``rtl/vpu_top.v``, which changed.
* ``mutants`` passed its bars (30 of 30, and 16 of 20 in control logic)
  with four survivors in control logic.
* Slack, clocks, routing, LVS, gate-level simulation, coverage, bench,
  crossings, power and the SDC checks passed (setup +53.0 ps, hold
  +4.4 ps).

Fixes, each in its own commit: an ECO stage that mends slew with
``scan_en`` free (``c0a3104``), feed points checked against the grid
(``6a79a5f``), three four-row stacks in place of each wide one
(``e583d5f``), and bench checks for the survivors (``f412cb0``).
