Strip-to-lane window at FF
==========================

Flat timing of run 52 (build of ``f48f299``) missed the late side of the
strip-to-lane window at FF, with the lane port registers up to 25.3 ps after
the earliest strip register against the plan's 20 ps. SS read 19.0 ps. This
record gives the cause and the clock balance stage that closes it.

Cause
-----

The lanes were not the cause. Their port registers spread 18.0 ps at FF and
17.6 ps at SS, and their mean sits where the top's tree put it. The strip's
own registers spread 33.3 ps at FF against 23.5 ps at SS, and the earliest
of them set the late side:

* The strip's registers sit behind nine clock gates. The gate of
  ``u_transpose.capture_odd_q`` (an SLVT ``ICGx8DC``) drives two short buffer
  levels, and its registers arrive at 209.3 to 225.8 ps at FF. The gate of
  ``capture_data_q`` drives a ``BUFx16f`` and then about 120 um of wire, and
  its registers arrive at 229.8 to 242.6 ps.
* One set of RC rules serves both corners, so wire delay stays the same at
  FF while cell delay falls. A branch made mostly of cells is therefore early
  at FF against one made mostly of wire:

  ===============================  ========  ========  =====
  from ``clkbuf_1_0_0_clk`` to     FF (ps)   SS (ps)   SS/FF
  ===============================  ========  ========  =====
  ``capture_odd_q``, cell-heavy    177.0     296.1     1.67
  ``capture_data_q``, wire-heavy   211.7     318.7     1.51
  lane 0 port register             204.8     312.2     1.52
  ===============================  ========  ========  =====

The tree builder balanced the strip and the lanes to the same mean at SS,
and the window is one-sided (60 ps early, 20 ps late), so half the strip's
spread plus half the lanes' came to about 25 ps late at FF.

Fix
---

A clock balance stage after the ECO (``flow/vpu_top/balance.tcl``, database
``8_balance``) puts eight buffers on the routed tree, four after the clock
gates of the early gated branches (``capture_odd_q``, ``fill_b_q``, shifter
columns 0 and 1) and four in front of early ungated leaves. The new nets keep
the tree's clock type and wide-wire rule, and only the 16 changed nets are
rerouted. The router left no violation. The moved groups arrive 8 to 10 ps
later at FF and 11 to 15 ps later at SS, and the lanes' ``clk`` pins do not
move. The stage takes one minute.

Four variants were tried first on a scratch copy of the routed top, judged by
flat timing on the flow's own extraction:

* three buffers on one broad branch (``clkbuf_4_1__f_clk``) met the window,
  but left 0.1 ps of setup on ``u_scoreboard.last_reg`` to
  ``u_sequencer.ctl_probe``, which hangs under that branch;
* weaker masters on leaf buffers moved the arrivals unevenly, and one such
  variant read 20.2 ps late at SS, another 19.4 ps late at FF;
* two more single-register buffers on top of the committed set gained only
  0.3 ps;
* a buffer after the gate of ``mvxs_raw_q`` to win back the hold that the
  committed set costs made that hold 0.5 ps worse.

Result
------

Flat timing (``scripts/flat_timing.tcl``) on the sign-off netlists and
parasitics, before on runs 50 and 51 and after on the lane's run 50 and a
sign-off run of the balanced top limited to placement, parasitics, corners,
slack, electrical, routing and clocks (``--only``, build of the balance
stage on the same design):

================================  ==============  ==============
figure (ps)                       before (7_eco)  after (8_balance)
================================  ==============  ==============
window late side, SS (limit 20)   19.0            14.3
window early side, SS (limit 60)  22.2            32.1
window late side, FF (limit 20)   **25.3**        18.3
window early side, FF (limit 60)  26.0            27.4
setup, SS                         +8.9            +5.9
hold, FF                          +7.7            +5.9
insertion at SS (limit 445)       395.1           404.8
================================  ==============  ==============

The costs are 3.0 ps of setup at SS and 1.8 ps of hold at FF. The top's
input constraints count from the mean clock arrival at the port registers,
which the stage raises, so the ``st_ready`` input delay grows from 851.2 to
854.2 ps and its path to ``taken_q[5]`` loses 3.0 ps. The worst hold path is
now ``mvxs_raw_q`` to ``fill_b_q`` at 5.9 ps, since ``fill_b_q`` moved and its
source did not. The FF late side keeps only 1.7 ps: the earliest strip
registers are now the ungated leaves near 216.5 ps, so more would mean
delaying most of the strip. The flow's own extraction reads the window up to
about 5 ps differently from the sign-off's (22.9 ps late at SS on the build
before the stage, where sign-off read 19.0 ps), which is why two of the eight
buffers are there: they close the window on the flow's reading too.

The stage adds the eight buffers to a database whose tree names come from
this build. A point that is missing stops the stage, so a change upstream of
it calls for the points to be found again.
