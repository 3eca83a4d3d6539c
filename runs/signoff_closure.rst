Closure round after the review of the built design
===================================================

Both levels were rebuilt with make from synthesis to GDS at ``418de79``,
after the ping-ponged store buffers, masked ``ZIP``, the ``SHF_COMMITS``
counter, the lane's gate copies and the shifter's column gates, and run
through the whole sign-off. The layout stages take a few minutes a level on
8 threads; a whole sign-off run takes about 13 minutes for the lane and
32 for the top (drc 27 minutes, mutants 31, side by side).

Flow runs that decided something
--------------------------------

=====================================================  ========  =======  ========  =======================================
top run (flow's extraction)                            setup     hold FF  overflow  result
=====================================================  ========  =======  ========  =======================================
new netlist, ECO with clock-leaf resizing (as before)  +3.6      -9.0     --        197 leaves resized, hold repair fell short
the same with copies of clock gates (trial)            --        --       104       stopped at global route (limit 100)
shifter gate back to one, no copies (trial)            -88.6 gr  -30.1    --        worse at global route, dropped
new netlist, ECO without leaf resizing (kept)          +22.9     +12.6    --        kept, ``ec39875``
=====================================================  ========  =======  ========  =======================================

The leaf resizing had taken the old build's flat insertion from 351.2 to
349.8 ps. On the new netlist it resized 197 leaves and the hold repair that
followed left -9.0 ps at FF, so the ECO stage now mends only slew (15 pins
on ``scan_en``, none left) and what timing repair finds.

Lane
----

The lane's first run, made before its die-area row was listed, ended
``SIGNOFF FAIL`` on that goal alone. The second run,
``signoff run signoff/vpu_lane.toml -j 8 --record``, ended
``SIGNOFF OPEN vpu_lane (not signed off): 28 passed; open: goals; not
applicable: frozen, antenna, rebuilt, levels, record``.

* setup +44.2 ps (func, SS), hold +8.5 ps (FF), port-register skew 6.3 ps,
  clock slew 30.4 ps, mean port-register arrival 145.0 ps behind ``clk``
  (179.8 ps before the gate copies).
* static drop 0.20% VDD and VSS, 28.6 mW on the workload.
* 21,053 cells, die 103.14 x 88.83 um = 9,161.9 um2 against the goal of
  9,040 (listed in ``signoff/pending``).
* coverage 100% of lines and branches, mutants 28 of 30 and 17 of 20 in control
  (survivors below).

Worst paths (``make paths``): the setup paths run from the C2 element-width
register to the shuffle's enable register, 841 ps of data path with three
stages of about 50 ps each (AND4, AO32), the masked ``ZIP`` enables included;
the hold paths are scan links between neighbouring collector entries.

::

    setup at SS, mode func
      1. slack 44.2, u_control.c2_eew[1] -> u_shuffle.enable[1], data path 841.4
      2. slack 45.1, u_control.c2_eew[0] -> u_shuffle.enable[11], data path 834.6
      3. slack 48.1, u_control.c2_eew[1] -> u_shuffle.enable[14], data path 837.6
    hold at FF, mode func
      1. slack 8.5, u_collector.g_entry[3].value[64] -> u_collector.g_entry[8].value[64] (SI)
      2. slack 8.7, u_control.c6_shf_in[84] -> u_merge.g_old[2].value[92] (SI)
      3. slack 9.2, u_collector.g_entry[2].value[39] -> u_collector.g_entry[1].value[3] (SI)

Next to try on setup: the enable decode could be split from the data map so
that the enables leave C2 one AND level earlier.

Top
---

First whole run, ``signoff run signoff/vpu_top.toml -j 8 --record``:
``SIGNOFF FAIL vpu_top (not signed off): 28 passed; failed: levels,
goals``. ``levels`` failed because the lane's report, from the lane run made
before its die-area row was listed, said FAIL; ``goals`` failed on the
throughput (38 against 512). The second run, made after the lane's second,
ended ``SIGNOFF OPEN vpu_top (not signed off): 28 passed; open: levels,
goals``, with ``levels`` open on the lane's listed goal. Timing, drop, power,
coverage and DRC are the same in both runs; the mutant draw differs. The
figures below are from the first run where not said otherwise.

* setup +36.8 ps (func, SS), hold +5.7 ps, port-register skew 14.4 ps
  (``clk``) and 1.4 ps (``axi_clk``), clock slew 27.5 ps.
* static drop 1.90% VDD and 2.22% VSS (limit 2.5%), 161.5 mW with the lanes.
* DRC and LVS clean, no router violations.
* coverage 99.7% of lines and branches, mutants 30 of 30 and 18 of 20 in
  control (survivors 103 and 111, below).
* ``rtl``: 3 of 26,472 compare points rest on 20,000 random cycles
  (``u_sequencer.lane_bytes[1..3][1]``), not on a proof.
* faults: the parity fault is caught by run gaps and the late
  ``axil_clk_en`` by run reset_axi.

::

    setup at SS, mode func
      1. slack 36.8, u_sequencer.ctl_sh_field[1] -> strip_sh_field[1], data path 809.1
         (launch clock 348.2, capture 296.8: the strip register is clocked 51 ps earlier)
      2. slack 45.9, u_sequencer.op_nf[2] -> u_sequencer.decoded_bytes[12], data path 843.2
      3. slack 49.5, u_transpose.head_q[3] -> st_data[105], data path 388.5
    hold at FF, mode func
      1. slack 11.7, strip_sh_lane[6] -> strip_fire_mode[11] (SI)
      2. slack 12.4, u_sequencer.ctl_scalar[51] -> u_sequencer.op_tag[1] (SI)
      3. slack 12.5, u_sequencer.ctl_scalar[40] -> u_sequencer.op_scalar[20] (SI)

The worst setup path crosses from the sequencer in the east region to the
strip under the lanes, and loses 51 ps to the clock, since the strip's
registers are clocked earlier than the sequencer's. Next to try: a pipeline
register for the descriptor fields half way, or a tree that clocks the
strip's control band with the sequencer.

Flat timing
-----------

``make flat-timing`` on the final netlists and sign-off parasitics of both
levels (``runs/flat_timing.txt``):

=============================  =============  =============  ==========
check                          829a8a2        418de79        limit
=============================  =============  =============  ==========
setup, func, SS                +25.3          +5.6           met
hold, worst (shift, FF)        +8.3           +6.1           met
insertion, SS                  349.8          **366.3**      350
strip-to-lane skew, SS         27.0           **39.9**       30
strip-to-lane skew, FF         26.2           29.8           30
=============================  =============  =============  ==========

The latest register is ``u_transpose.mvxs_raw_q[36]`` and the skew runs from
a lane port register (297.9 ps) to ``u_transpose.fill_c_q[35]`` (337.8 ps).
Both are gated register groups of the transpose unit. The lanes now reach
their port registers about 10 ps earlier than at 829a8a2, since their own
insertion fell by 36 ps, while the top's gated groups came later: each hangs
one clock gate and two buffer levels below the leaves that clock the ungated
registers. The ECO stage no longer resizes leaves (3 ps of the old margin).
Setup across the hierarchy is down to +5.6 ps, on the same crossing from the
sequencer to the strip as in the top's own run. Next to try: clock the
small gated groups of the transpose unit (``mvxs_raw_q``, the fill stages)
from gate copies placed with their registers, as the lane does, with the
route stage's overflow limit looked at again (the whole-top copies overflowed
by 104 tracks), or drive the gates from one level higher in the tree.

Mutant survivors
----------------

Top, second run: 29 of 30 caught, 17 of 20 in control. Survivors 18
(``store_ce_q[0]`` stuck at 1 at a store buffer's enable), 101
(``state == ST_PLAN`` stuck at 1 for ``pass_new_bytes``), 103 (below) and
106 (``run_in_old`` inverted for ``run_half``), none analysed yet.

Top, first run: 30 of 30 caught, 18 of 20 in control. Survivors:

* 103, ``vpu_sequencer.v``: ``head_vl <= head_elements`` stuck at 1 in the
  chaining decision (``head_store_chain``). This is the survivor 102 of the
  run at 829a8a2. The new tests of run errors (refused stores whose counts
  wrap, behind a chaining move) did not catch it. No proof was run; it
  stays a survivor without a better test.
* 111, ``vpu_sequencer.v``: ``state == ST_PLAN`` inverted in the update of
  ``pass_mvxs``. Not analysed yet.

Survivor 103 of the run at 829a8a2 (``drain_beats``) is gone with the new
drain. Lane (second run): 28 of 30 caught, 17 of 20 in control. Survivors 23
and 103 (reset values of ``c1_fire_any`` and ``c1_probe``), 27 (reset of
``shf_out_be``), 97 (``stat_conflict`` stuck at 0, which no run can show
while the bank rule holds) and 105 (``c6_wr_first`` stuck at 0 in the merge,
the old survivor 92 in a new place). None of them has a better test yet.
