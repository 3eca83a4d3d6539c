Cycle count ECO, release 1.3
============================

The 64-bit cycle count (interface note, section The 64-bit cycle count) is
added to release 1.2's routed top by the ECO stage ``eco/cycle_count.tcl``,
on the database that ``make`` rebuilds from release 1.2's scripts after the
balance stage. ``make`` first holds that database to release 1.2's
fingerprint (``eco/vpu_top_1.2.fingerprint``: 201,058 components, 45,613
nets, and a hash of the sorted cells, masters and places), which passed on
every run below.

The plan script (``eco/patch_plan.py``) compares the patched RTL's synthesis
with the start's netlist. The registers that the start lacks are new, and
their D cones are copied back to registers, ports and constants: 68
registers (the high word, the snapshot, two toggles and their two copies in
the core domain) and 343 cells. The cut-point logic
(``eco/cycle_count_cut_points.v``, 201 cells) sits at the D pins of
``rdata_q``, ``rresp_q[1]``, ``bresp_q[1]`` and the low word ``cycles_q``, found
from those pins, with the old next state as one input. A first version of
the patch kept the written data and strobes in 36 registers of its own; the
cones came to 462 cells and the total before repair to 767. The patch now
reads them from ``w_data_q`` and ``w_strb_q``, which hold a write's data until
the next W transfer, after the handoff (specification, section Cycle
count), and the total before repair is 612.

Runs
----

Each run is ``make build/vpu_top_eco/9_cycles.odb`` at ``THREADS=8`` or,
for run 82, the same script in a scratch folder at 4 threads, about four
minutes each.

=====  ========  ============================================================  ================================================
run    commit    what                                                          result
=====  ========  ============================================================  ================================================
74     scratch   bench of the patched design (``--only lock,design,bench``)    pass, 78 s, bench figures as release 1.2's
75     scratch   ECO, at most four new sinks a leaf net                        stopped: no leaf net with room for the snapshot
76     scratch   ECO, chain tail found as the driver of ``scan_out[4]``        stopped: that is a port buffer the router holds
77     scratch   ECO, three builds                                             stopped: 12 overlaps of fill put back
78     scratch   ECO to the end (flow)                                         setup +16.7 ps, hold +12.0 ps
79     scratch   ``frozen``, ``equiv`` and two more checks on run 78           frozen fails: 28 start cells moved
80     scratch   ECO with start cells locked during the repair (flow)          setup +15.4 ps, hold +11.2 ps, 659 cells added
81     scratch   top ECO, whole sign-off, recorded                             FAIL: shift hold -2.1 ps, one port unbuffered
82     scratch   hold repair with a shift scene                                functional constraints dropped
83     04e9c52   ECO with both modes (flow)                                    setup +14.1 ps, hold +11.2 ps, 707 cells added
84     04e9c52   top ECO sign-off, all but the RTL-only checks, recorded       every check run passes
=====  ========  ============================================================  ================================================

Runs 75 to 77. The snapshot's 32 registers and two toggles are clocked by
``axi_clk``, whose tree has seven leaf nets near the slave with 17 or 18
sinks each, so four new sinks a leaf left no room for 34; six a leaf serve.
The chain's tail is found by walking back from ``scan_out`` through
buffers to the first net with another load. In three builds the fill that
was put back overlapped start cells by one to four sites. Run 79 showed
why: the repair legalizes the cells it adds as it goes, and moved 28
unlocked start cells (``_40565_`` was 593.028 and is 593.136 um). From run
80 every start cell is locked from the repair to the last placement, the
stage fails if one has moved, and fill goes back only where no cell stands.

Run 81 failed two checks. ``electrical`` found ``axil_awaddr[3]`` meeting new
logic with no buffer between: in release 1.2 its only load is a hold buffer
(``HB1xp67``) that stands in for the port buffer, which the stage did not
take as one. ``slack`` found hold at FF in shift mode missed by 2.1 ps, from
``axil_awaddr[10]`` to ``load_low_toggle_q`` and from ``axil_wvalid`` to
``bresp_q[1]``. The shift mode times every input against the mean clock
arrival (214.8 ps at FF), while the AXI registers are clocked through the
divider's gate (about 264 ps), so those paths have about 50 ps less hold
slack than in the functional mode that the stage repaired. Its mutant check
left the survivors of release 1.2 (top 6, 8, 20, 100, 102 and 104) and
killed every mutant in the new logic, and its bench, coverage and faults
passed. The yosys step that tries survivors for equivalence was killed
(exit -9), so survivors were not tried that way, as the note in
``signoff_vpu_top_eco_1.3.txt`` says; it was killed again in run 86, alone
on the machine.

From run 83 the stage reads the shift constraints as a second mode and
repairs hold again at the fast corner with both. The first try (run 82)
read them while the functional ones were the default mode, which replaced
them; the stage now names the functional mode first. The shift repair
added 49 hold buffers at 20 endpoints on global-route wires.

Figures
-------

Run 84 against release 1.2 (run 72) and the ECO's flow figures:

===============================  ===============  ===============================
figure                           release 1.2      release 1.3 (ECO)
===============================  ===============  ===============================
setup at SS, sign-off            +64.7 ps         +27.6 ps (``cycles_q`` carry)
hold, worst mode and corner      +10.3 ps         +6.1 ps (shift, FF)
flat setup / hold                +39.8 / +6.7 ps  +27.1 / +3.1 ps (shift, FF)
power on the workload, TT        131.8 mW         131.9 mW
static IR drop, top              1.52%            1.52%
cells added / removed            --               707 / 0
cells resized / moved            --               0 / 0
nets routed again                --               1,069
placed cells                     43,292           43,999
synthesized cells, top           29,774           30,119
===============================  ===============  ===============================

The 707 cells are 68 registers, 343 cone cells, 201 cut-point cells and 95
repair cells (buffers and hold buffers). The fill lifted around them was
6,930 cells, of which 6,178 went back in place and 395 new ones fill the
gaps; fill is not counted as logic by ``frozen``. At global route, before
any repair, setup read -265.1 ps on the high word's incrementer, a ripple
of 22 gates that synthesis maps as it maps the low word's; repair sizing
and buffering took it to +14.1 ps in the flow. The worst setup path of the
ECO'd top is the low word's own incrementer through the cut-point mux
(+27.6 ps in sign-off). The window, insertion and port-register skew are
those of release 1.2, since no clock cell changed.

The worst hold path of run 84 is a start path, ``axil_bready`` to
``bvalid_q`` at FF in shift mode (+6.1 ps; +10.3 ps was release 1.2's worst
over all modes). Its capture register sits on an ``axi_clk`` leaf net that
took new sinks, whose load makes that leaf a few picoseconds later. Not
checked here: the lane, which the ECO does not touch (its final DEF is
release 1.2's, byte for byte, in every build above).

Run 85 is ``make own-checks`` on the build of run 83 with the sign-off
outputs of run 84 and the lane's release 1.2 run: every check passes. Flat
timing reads setup +27.1 ps at SS and hold +9.0 ps (functional) and +3.1 ps
(shift) at FF, insertion 427.2 ps, and the window at 48.5 / 18.2 ps (SS)
and 36.1 / 16.6 ps (FF), as in release 1.2. The worst setup slack of each
port group at SS, in and out: issue and scalar 63.9 / 164.3 ps (budget 350
ps), load and store 66.5 / 32.4 ps (470 ps), AXI4-Lite 324.2 / 715.4 ps
(850 ps). The scan shift simulation ran through all eight chains of the
ECO netlist, chain 4 now 4,752 long, the proof and its bad case passed, and
``make bench-fullrate`` gave 112 of 112 on the patched design.

Power by class of run 84 (``scripts/power_by_class.py``, mW at TT on the
workload) against release 1.2's run 72: clock network 2.96 to 2.99,
registers 5.42 to 5.50, combinational logic 1.67 to 1.68, every other class
unchanged, total 131.79 to 131.90 mW. The AXI slave draws 0.53 mW of
logic power. The 68 new registers are clocked in every cycle, as the
slave's other registers are, and the clock network and register classes
hold most of the 0.11 mW added.

Equivalence with the equivalence checker
----------------------------------------

``make equiv-eco`` (added after the tag, on the workspace build, whose ECO
DEF equals the release build's) exports the ECO's final netlist and proves
it equal to the patched RTL with the lane as a block, scan held off:
``Verdict: EQUIVALENT (exit 0)`` in 9 s. Its bad case, ``make
equiv-eco-case``, runs the same job against the patched RTL with the carry
taken out of bit 30. It ran 13 minutes and ended ``INCONCLUSIVE (exit 2)``
("no relation between the registers was found"), not with a difference,
so this own check is **not yet seen to fail** on a bad input. The target
accepts only a shown difference and stays as a listed miss. The sign-off's
``equiv`` check against the patched synthesis, its ``rtl`` check against the
patched RTL, and the proof's bad case stand beside it.
