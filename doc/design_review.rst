Edenton-VPU design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each review worked concrete cases through it and reported only
faults that it could show. The first review gave R1 to R10. A
second review of the plan gave S1 to S5. Each row below has the failing case,
its severity, the fix as it now stands in the specification or the plan, and
the test or run that covers it. No requirement was eased.

In the first review one of the hunts (one kind of failure searched across the
whole design) ended after its third finding, so that part is not complete.

Where the specification fixes a finding differently from the plan, the row
says so. There are three such changes:

* The bank rule is a global cycle-parity rule with self-timed bank writes
  instead of padded passes and row ordering by the sequencer.
* ZIP and UNZIP are gathers out of place, and loads and stores go through a
  scratch group.
* A dependent lane operation chains through the bank-write bypass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The plan's address ``8*v + row/2`` with the pair taken from row bit 1 puts rows 0 and 1 of a register on the same word of pair 0. ``MOVE v3, v1`` writes row 1 over row 0, and each bank uses only 128 of its 256 words.
     - high
     - The pair is ``r[0]`` and the address ``8*v + r[3:1]`` (the specification, section Register layout).
     - model check map, bench run rows
   * - R2
     - A pass holds every lane's read and write slots and ``shf_out`` for all its rows. For a 16-row ``MOVE v2, v1`` followed by ``STORE v2``, the store's first read can leave a lane only after the pass ends, 16 cycles after the producer's first read, against the bound of 6.
     - high
     - A ``STORE`` with nf = 1 or a ``MVXS`` right behind an unmasked producer takes the rotated rows in the strip at the end of C5, 3 cycles after the producer's read register, and the chained store writes both store buffers at once (the specification, section Chaining). The specification adds the dependent-lane chain of S5.
     - bench run chain, ``chain_latency`` of run workload, goal at most 6
   * - R3
     - ``ALU_VV`` reads two rows through one read slot for each row it writes, so it can't run at one row a cycle, and with the plan's skew a read then meets a write in one pair. A masked merge needs three reads a row.
     - medium
     - Two-read operations (class 2) run at one row every two cycles with a fixed table. Three-read operations (class 3) run at one row every five cycles, not three as the plan had, because with one collector entry a port two rows can't overlap (the specification, section Operation classes and schedules). The 512-bit rate is stated for one-read passes.
     - model checks bank rule and collectors over the class 2 and 3 tables, bench run alu with ``BANK_STALLS`` at 0
   * - R4
     - A masked segmented load (nf = 2, e32, mask 0x5555) writes raw load data over the destination before the unzip passes read the old values of the masked-off elements. An in-place pass at nf = 2 can also write group row 16 before it reads it.
     - medium
     - The load fills the scratch group, and an ``UNZIP`` out of place then writes the destination under the mask, with the destination lane reading its own old row (the specification, section Transfers). The plan instead zipped the old group first and merged the fill into it. vl = 0 writes nothing.
     - model check order, bench run masked at nf 2, 3 and 8 and vl = 0
   * - R5
     - With the pair on row bit 1 the skew holds only for passes of a multiple of four rows. At e64 and vl = 100 a 13-row move followed by another move conflicts in cycles t+14, t+16 and t+18, where t is the first move's start. With a read-to-write distance of 6, the diagonal four-row block transpose has no conflict-free order at all.
     - medium
     - In every cycle of parity s every lane reads only pair s, and the bank write register writes in the first cycle in which its pair is not read (the specification, section The bank rule). A straight pass writes at distance 7, in the other parity, at once, and a gather commit waits at most one cycle. The plan's padding of passes to an even length and its row ordering are gone, and gathers rotate by whole lanes.
     - model check bank rule over passes of 1 to 16 rows and every gap, bench runs gaps and workload with ``bank_stalls`` at 0
   * - R6
     - ``rst_n`` falls in mid-load while ``ld_ready`` is still 1 from its register. The beat at the reset edge is taken and lost, and the load-store unit then offers beats 42 to 127 as a new load. A store cut by reset leaves a burst without ``st_last``.
     - medium
     - ``rst_n`` also resets the issue stage and the load-store unit's vector ports, so a transfer at the reset edge is void on both sides. Every ready and valid output is low from the next cycle, the minimum length is 2 cycles, and an operation offered in the first cycle after reset is taken (the interface note, section Resets).
     - bench runs reset_core and reset_axi
   * - R7
     - ``axil_clk_en`` drives the clock gate's enable straight from the pin, so the gate is that port's first register and is clocked well ahead of the mean arrival of the AXI registers. The port-register skew rule fails, and so it would for any gate enabled from an input.
     - medium
     - A register samples ``axil_clk_en`` and drives the gate, and every gate's enable comes from a register (the specification, section Clocks and resets). The phase of that enable was corrected again under S4.
     - sign-off clock check at the top, bench run axi
   * - R8
     - A 105 x 100 um lane with 22,000 cells of 0.10 to 0.14 um² (1,600 scan flops at 0.36 um²) is at 31 to 42% utilization, not 52%. A lane sized to 52% makes the outline about 4.2:1.
     - medium
     - The lane's area comes from the scan-swapped netlist at 52% and its height from the two stacked banks, about 95 x 88 um, and the east region's width closes 5:1 at about 510 x 102 um (the plan, sections Lane floorplan and Top floorplan).
     - project's floorplan check in CI (utilization, aspect, channels of at most 12 um)
   * - R9
     - With each bump taken as a single point on a 50 um pitch, the staging buffers' 20 mW in the east region alone give about 2.9% drop, over a top share of 2%.
     - medium
     - The 3% is shared as 0.5% in the lane and 2.5% at the top, the bumps are given as feed points along the M9 straps under each 16 um pad, and the east region is strapped on every layer from M5 to M9 (the plan, section Power).
     - sign-off IR check at both levels with the locked shares
   * - R10
     - A ``clk`` pin at the middle of the north edge (x = 255 um) lies over ``u_lane2``, not over a channel, and the spine's branches to the west end and to the east region differ by about 200 um.
     - low
     - ``clk`` is placed above the channel between ``u_lane1`` and ``u_lane2``, chosen from the branch lengths, with insertion delay at most 350 ps at SS and at most 30 ps of skew at the port registers (the plan, section Clocks).
     - project's flat timing across the hierarchy, sign-off clock check at both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An odd idle gap between two passes puts a read and a write on one single-port pair. A two-row ``MOVE v2, v1`` reads rows 0 and 1 in cycles 0 and 1 and writes them in cycles 7 and 8, to pairs 0 and 1. A ``MOVE v4, v3`` that issues one cycle late starts in cycle 3 and reads row 4 (pair 0) in cycle 7 and row 5 (pair 1) in cycle 8, each in the pair being written. Padding each pass to an even length does not help, because the gap comes from the issue stage.
     - high
     - The cycle-parity rule. Row 0 of ``v3`` can only be read in an even cycle, so the second move starts in cycle 4 and reads row 3 (pair 1) in cycle 7 while row 0 is written to pair 0 (the specification, section The bank rule).
     - model check bank rule over every gap from 0 to 9 cycles on both parities, bench run gaps
   * - S2
     - A segmented store has nowhere to keep its intermediate rows without destroying its source registers. For ``STORE`` at nf = 2 and e32 from ``v4`` and ``v5``, memory row 0 is v4[0], v5[0], v4[1], v5[1] and so on to v5[7], so writing memory order in place overwrites rows of ``v4`` and ``v5`` that a store must leave unchanged. The store buffers can't take the rows instead, since they hold 64 rows and nf = 8 at full vl needs 128.
     - high
     - A ``ZIP`` writes the fields into the scratch group in memory order, and drain passes of at most 64 rows then send it (the specification, section Transfers). The scratch group holds no defined value afterwards.
     - bench run store (memory image, sources read back unchanged), model check order
   * - S3
     - Masked ZIP and UNZIP overwrite the old destination before the merge needs it. A masked ``UNZIP`` of a two-field group into ``v8`` and ``v9`` at e32 with mask 0x5555, done as in-place passes through the destination, writes intermediate rows into row 0 of ``v8`` before the final merge reads the old v8[1], which is masked off.
     - medium
     - The gather is out of place (source and destination groups must not overlap), and at the start of each step the destination lane reads its own old row into port C, so the merge keeps masked-off elements (the specification, section Operation classes and schedules). A masked ``UNZIP`` keeps its masked-off elements. A masked ``ZIP`` was refused at first and is allowed since V3 below.
     - bench run masked (``UNZIP`` and, since V3, ``ZIP``)
   * - S4
     - With the ACLKEN convention that the plan cites, ``axil_clk_en`` is high in the ``clk`` cycle before the fabric's AXI edge E(2k) and is sampled there. The enable register then holds 1 from E(2k) to E(2k+1), the gate passes the pulse at E(2k+1), and ``axi_clk`` runs 943 ps behind the fabric's clock. An input that the fabric launches at E(2k) is captured at E(2k+1), which leaves 65 ps after the 850 ps budget and the uncertainty, while the constraints time it as 1,886 ps.
     - high
     - ``axil_clk_en`` is sampled one ``clk`` edge before the fabric's AXI edge, at E(2k-1), so it is launched two cycles ahead, at E(2k-2) (the interface note, section The AXI4-Lite clock). The bench makes the fabric's clock on its own and drives the AXI4-Lite ports on its edges, so a wrong phase shows as failed transfers.
     - bench run axi
   * - S5
     - Dependent lane operations miss the 6-cycle chaining bound without any contention. A one-row ``MOVE v2, v1`` (e64, vl = 8) issues its read in cycle 1, holds it in the read register in cycle 3 and writes the bank at the end of cycle 8. A dependent ``ALU_VX v3, v2`` can read the bank only from cycle 9, so its read register holds the row in cycle 11, 8 cycles after the producer's.
     - high
     - In C2 a read of the row held in the bank write register takes that register's data (the bank-write bypass). The scoreboard keeps the last two writing passes as producers and starts a straight dependent of any class behind a straight producer of any class once its read of every row that it shares with each producer whose register it reads comes at least 6 cycles after that producer's fire of it, on both passes' schedules, taken at the first and last common rows or, between two class 2 passes, at the first and the next; a producer whose rows cover every write of its register still in flight stands alone, and one that does not counts when the pass before it stood alone, whose rule then still holds for the rows that only it wrote; the sequencer takes the next operation during the producer's pass and plans it in the producer's last beat. So wherever the lanes are free at that distance (behind a class 1 producer of up to 6 rows, and with a dependent of its own class a class 2 producer of up to 4 rows or a class 3 producer of up to 2 rows) the dependent reads the row that binds exactly 6 cycles after the producer fires it. ``CHAIN_LAT`` takes a sample from every dependent that starts at its release by the scoreboard (the specification, sections Pipeline, Chaining and Latency probes).
     - bench run chain (the chain latency table: class 1 producers of 1 to 6 rows at every eew with class 1 and class 2 dependents, first reads 6 cycles apart; class 2 producers of 1 to 4 rows and class 3 producers of 1 and 2 rows with dependents of their class at every eew, row 0 read 6 cycles after its fire; ``CHAIN_LAT`` 6 after each pair; one-row producers before a class 3 ``ALU_VV``, ``MSET``, an unchained ``STORE`` and ``MVXS``; a 14-row ``ALU_VX`` and a ``MOVE`` of rows 11 to 15 whose closest row is 12, with a store of its destination, alone and with a one-row move to another register between them; chains of three and four passes at every eew: a register written twice or three times by moves of 1 to 6 rows and accumulations chained behind them, then read; an ``ALU_VV`` of the registers that two moves of 1 to 6 rows wrote; a row that only an older class 3 pass wrote, or that a third pass over every row wrote last, each against the start that the lanes allow), run workload (the table's ``CHAIN_LAT`` in ``bench_chain_latency``), model check order with the bypass rule

Review of the built design
--------------------------

The built design at ``bb24e78`` was read against the requirements (the
specification, the testbench, the sign-off records, the run table and the
layout pictures; no flow was run) after both levels had passed sign-off.
It gave V1 to V9. Rows V1 to V5 are findings on the design, V6 to V9 on its
verification and records. Each row gives the state at the commit that the
README names.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - ``ZIP``, ``UNZIP`` and the segment transposes are gather passes: a destination slice collects its bytes over several beats and is committed once, so the sustained workload carries about 54 useful bits a cycle, and an ``UNZIP`` of two fields takes about 128 cycles a register against 16. ``shifter_bits_per_cycle`` counted beats, so it read 512 whatever the passes carried.
     - high
     - The figure counts committed slices (``SHF_COMMITS``, 0x038). Release 1.0 read 38 on the workload after eight planned constructions (``runs/fullrate_plans.rst``). Release 1.1 runs every transpose as one block pass through a transpose buffer in each lane (specification, section Operation classes and schedules, Block passes; rows F1 to F5 and T1 to T6 below), with the beat tables generated by the model. The workload reads 512, and every unmasked pass moves and commits four slices a beat. **Fixed.**
     - goal ``bench_shifter_bits_per_cycle``; ``make bench-fullrate`` (112 passes); ``make check-model`` (check ``block``)
   * - V2
     - The store staging pair was written as the two halves of each row, so a store of more than 64 rows drained in blocks while the lanes waited.
     - high
     - The two store buffers alternate for every ``STORE`` with nf > 1: the drain reads row pairs (gaps of 1 and 3 cycles) into two capture registers and fills one buffer a beat a cycle while the other sends, with a registered room flag for back-pressure (the specification, section Transfers). Stores with nf = 1 keep the split capture, so the chain latency stays 3. **Fixed.**
     - bench run store (data under random ``st_ready``, beats back to back with ``st_ready`` high, the 8-register timing, ``ld_ready`` rules under ``ld_valid`` gaps); model drain check
   * - V3
     - A masked ``ZIP`` was refused, a function cut to avoid case S3.
     - medium
     - The bit of segment i governs element i*nf + f of the destination group. The source lane clears the byte enables of masked-off segments from a second read of its mask buffer in C2, and the merge keeps every byte that no beat of the step enabled, from the old destination read into port C (the specification, sections Operation classes and schedules and Merge; the interface note, section Operations). **Fixed.**
     - bench run masked (nf 2, 3, 8, ``ma`` and ``ta`` both ways), bench runs errors and random, model gather check
   * - V4
     - Flat clock insertion was 349.8 ps of 350, reached only by resizing clock leaves in the ECO stage.
     - medium
     - Twenty-one clock-stage trials at the 1.0 outline gave no margin (``runs/clock_margin.rst``). For release 1.1 the plan derives the budgets again for the new outline (section Clocks: 445 ps of insertion as a top share of 210 ps, a lane share of 220 ps and 15 ps of margin; lane port registers from 60 ps before to 20 ps after the strip registers), checked by the second reviewer (V4a to V4d). On the first release 1.1 build (run 52) the window's late side at FF read 25.3 ps, set by gated strip branches made mostly of cells, which are early at FF. A clock balance stage after the top's ECO delays them with eight buffers (``runs/strip_window.rst``), and flat timing then reads 404.8 ps of insertion, 40.2 ps under the limit, and the window at 32.1 and 14.3 ps at SS and 27.4 and 18.3 ps at FF. Release 1.2 builds the strip's clock to the lanes' port registers by timing instead (W1), and flat timing reads 427.2 ps of insertion and the window at 48.5 and 18.2 ps at SS and 36.1 and 16.6 ps at FF. **Fixed.**
     - own check ``make flat-timing``
   * - V5
     - The move to gather passes, the global parity rule and the scratch group went into the specification without the review that architecture changes need.
     - medium
     - The block passes that replace the gather passes were reviewed twice: the plan's section by one reviewer (F1 to F5), and the specification by a second with no part in it (T1 to T6, section Review of the full-rate transposes below). Their fixes are in the specification, the interface note and the plan. **Fixed.**
     - section Review of the full-rate transposes
   * - V6
     - Mutant survivors 92, 102 and 103 of the top's whole run had no better test, and their equivalence attempt was stopped for memory.
     - low
     - New tests in runs chain, errors and reset_core (stores of changing length behind a chaining move, refused stores whose counts wrap, resets in gather steps and chained stores). Each survivor of ``418de79`` was then put by hand into a copy of the RTL and passed all twelve runs: none changes a port of ``vpu_top`` in a run the unit can be given, and model checking (PDR on a miter from reset) proved top 101, 103 and 111 and lane 103 unchanged, while lane 23 stayed undecided and top 18 was not tried (``tb/README.rst``, section Mutants left alive). Release 1.0's runs left lane 23, 27, 97, 103 and 105 and top 103 and 111. On the release 1.1 RTL the lane's whole run leaves lane 28, 91 and 98 and the top's leaves top 6, 8, 20, 100, 102 and 104; top 109 is killed by a chain test added for it. ``make mutant-proofs`` proves top 6, 100, 102 and 104 unchanged and finds lane 28, 91 and 98 live only at the lane's own ports, which the top never drives that way; top 20 has a hand-run property proof. **Open** for top 8 (a byte's clock gate inverted), which has only the schedule argument and a watch of the twelve runs.
     - sign-off ``mutants``
   * - V7
     - The sign-off's ``rtl`` check rests 4 compare points (``u_sequencer.lane_bytes``) on random cycles, which the README did not say.
     - low
     - The README and the release record say so: 4 of 26,472 points at the release build, the lane's check a full proof. **Fixed** as a statement; the points are still not proved.
     - sign-off ``rtl`` note
   * - V8
     - The lane's layout stages did not restart when ``flow/vpu_lane/setup.tcl`` changed.
     - low
     - Every layout stage of both levels stamps its level's settings, the tool make include and the scripts it runs (``d4d7509``). **Fixed.**
     - ``make -n`` after a change to the settings (shown when the stamps changed)
   * - V9
     - The run records gave no worst-path excerpts.
     - low
     - ``make paths`` prints the three worst setup paths (SS, func) and hold paths (FF) of each level from a sign-off run, and the final records carry them. **Fixed.**
     - run records

Review of the full-rate transposes
----------------------------------

The block passes of release 1.1 replaced the gather passes after a review of
the plan's section on full-rate transposes, which gave F1 to F5. Once the
specification held the block passes, a second reviewer with no part in them
read it against the requirements and the interface note, worked cases by
script from the specification's text and its beat tables (not from the
model), and gave T1 to T6. The same reviewer checked the plan's clock budget
derivation (V4a to V4d). Each row gives the fix as it stands in the
specification or the plan and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A bank pair that depends on the register number breaks straight passes: a move from v1 to v2 writes row 0 of v2 in the cycle that reads row 7 of v1 from the same pair, and a one-row chain reads at 7.
     - high
     - The pair stays on row bit 0. A window holds one block of each row parity in four slots of eight sub-entries, and its commits alternate between the pairs (specification, section Operation classes and schedules, Block passes). **Fixed.**
     - ``make check-model`` (check ``block``: bank rule over 2,352 cases and 15,792 joins); bench ``bank_stalls`` 0 and ``chain_latency`` 6
   * - F2
     - With ``SHF_BUSY`` counting move beats only, a masked ``UNZIP`` with ``ma`` = 0 at nf 3 reads 512 while it commits at 256.
     - high
     - ``SHF_BUSY`` counts every cycle from a pass's first beat to its last, idle cycles included (section Latency probes, Counters). **Fixed.**
     - bench run ``masked`` (221, 236 and 258 bits a cycle at ``ma`` = 0, to the cycle); ``make bench-fullrate``
   * - F3
     - A move right behind an ``UNZIP`` of nf 8 writes while the lanes still commit, and an ``UNZIP`` of nf 2 behind it finds no free slot.
     - medium
     - The next operation's first read comes at least two cycles after the block pass's last action; the waits for every pair of neighbours are in the specification's Block pass timing. **Fixed.**
     - ``make check-model`` (1,316 neighbour pairs over gaps of 0 to 11, 210 dependents); bench ``workload`` (mixed nf back to back)
   * - F4
     - The fill can't merge under a widened mask, since at nf 3 a fill beat's bytes belong to segments whose mask bits sit in another lane.
     - medium
     - The mask is applied in the final ``UNZIP``'s merge, where the bit sits in the destination lane, and a masked pass with ``ma`` = 0 runs its windows alone. **Fixed**, and T1 completes it for ``ta`` = 1.
     - bench ``masked`` (loads, ``UNZIP`` and ``ZIP`` at nf 2, 3 and 8, ``ma`` and ``ta`` 0 and 1)
   * - F5
     - With the probe's write side at the write register, a block pass shows 2 x nf + 1 cycles against the bound of 4.
     - medium
     - The write side of a block pass is the destination's buffer write (``UNZIP``) or write register (``ZIP``), whether or not the slice commits. The first review of the specification found this missing (T4); it is now in section Latency probes. **Fixed.**
     - bench ``workload`` (``rotate_latency`` 4 on the transposes alone)
   * - T1
     - The merge took the old-value flag from ``ta`` alone, so a ``ZIP`` of nf 2 with ``ma`` = 0 and ``ta`` = 1 would overwrite masked-off segments.
     - high
     - The flag is set when the slice needs the old value (section Merge). **Fixed** in the specification; the RTL sets it for every commit of a window that reads old values.
     - bench ``masked`` (``ma`` = 0 with ``ta`` = 1)
   * - T2
     - Under ``ma`` = 1 a block pass writes rows whose elements are all masked off, since the top does not see the mask bits, while the interface note said such rows are never written.
     - medium
     - The interface note allows it under ``ma`` = 1, where the elements are agnostic (section Operations). **Fixed** as a change of the interface note.
     - bench ``masked`` (the reference lets those elements take either value)
   * - T3
     - ``SHF_COMMITS`` on a masked pass was ill-defined (commits of active elements only, which the top can't count).
     - low
     - A block pass commits every slice with an element from lo to hi - 1, and the counter counts those. **Fixed.**
     - bench ``masked`` rate check
   * - T4
     - F5 was not in the specification.
     - medium
     - See F5. **Fixed.**
     - bench ``workload``
   * - T5
     - A reset in the middle of a ``ZIP`` can leave a row with new data in one lane and old in another, against the interface note's "old or new value" of the row.
     - low
     - The interface note gives the rule per 128-bit lane slice. **Fixed** as a statement.
     - bench ``reset_core`` (the reference takes every register that a cut operation may have written as undefined)
   * - T6
     - ``CHAIN_LAT`` behind a block pass was undefined.
     - low
     - Dependents of block passes wait through the scoreboard and are not measured. **Fixed** as a statement.
     - specification, section Latency probes
   * - V4a
     - The port-register slacks behind the clock budgets were not in the runs that the plan cited.
     - medium
     - The flat-timing lines used are recorded in ``runs/clock_budget_39eedb4.txt``. **Fixed.**
     - the record
   * - V4b
     - The control words' hold at FF (45.2 ps) was read with the lanes early; at equal clocks and the lanes 20 ps late it can fall below zero.
     - medium
     - The plan says so; those short paths take hold buffers from the top's repair, and flat timing's hold check decides. **Fixed** as a statement.
     - own check ``make flat-timing`` (hold)
   * - V4c
     - The early side of the window (60 ps) assumes fill registers over the strip between their lanes, which nothing enforces; with the 1.0 placement it would be about 7 ps.
     - medium
     - The plan lists it as a condition of the window; flat timing's setup check on the fill paths decides. **Open** as a condition.
     - own check ``make flat-timing`` (setup)
   * - V4d
     - The C4 wire growth of 47 um fits only the cited path; the far bytes grow by about 62 um.
     - low
     - The plan lists it as a condition. **Open** as a condition.
     - own check ``make flat-timing`` (setup)

Review of release 1.1 as built, and of the recovery plan
--------------------------------------------------------

Release 1.1 was read as built (README, plan, run records, worst paths,
pictures, flow and constraints, with the release build's final DEF counted
by instance name and master), which gave W1 to W4. The plan's section on
power and cell recovery was then reviewed from the requirements, the plan
and those findings, with the built design's documents for facts, which gave
X1 to X3. Release 1.2 answers both. Its new clock derivation and recovery
plan were read by one more reviewer with no part in them, who worked
concrete cases and gave Y1 onwards. Each row gives the fix as it stands at
the commit that the README names, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The top's clock balance stage delayed points named after one build's tree and netlist (``clkbuf_7_8__f_clk/A`` and three more), so another synthesis or a moved register would stop the stage or delay a branch that needs nothing.
     - high
     - Each corner's lane view states its port registers' insertion; the clock stage reads the window at both corners after the tree and delays early strip branches in front of their clock gate or leaf net, found by timing and structure; the balance stage repeats one round on extracted wires. No instance or net is named (plan, section Clocks). **Fixed.**
     - flat timing's window at SS and FF on the release build; a second build of release 1.1's RTL with the same clock scripts (``runs/strip_window_1.2.rst``)
   * - W2
     - CI left out the sign-off's mutant check to stay near 20 minutes.
     - high
     - ``make ci`` runs the coverage and mutant checks beside the flow again. The bench's runtime, the check's cause, is not shortened (see the README's open items).
     - CI from a clean clone with an empty home folder, time in the README
   * - W3
     - The plan's placed-cell total left out what the top's layout adds (42,544 cells at the top, 6,340 a lane).
     - medium
     - The plan gives placed cells by class at both levels for releases 1.1 and 1.2 from the final DEFs (``scripts/cells_by_class.py``), and says where the additions come from. **Fixed.**
     - plan, section Placed cells by class; README
   * - W4
     - The top's worst setup path ran from ``st_ready`` through a 56.2 ps hold buffer to ``u_transpose.taken_q``.
     - low
     - No change was made for it. On the release 1.2 build the top's worst setup paths are inputs with 64.7 ps (``issue_valid``), 67.2 ps (``st_ready``, no hold buffer) and 72.1 ps (``ld_valid``, through one 42.1 ps hold buffer), so no hold buffer sits on a path near setup. Meeting port hold by the port register's placement and clock arrival is not built. **Open** as a method.
     - ``runs/paths_823bade.txt``
   * - X1
     - A tree built to the lanes' insertion at SS alone misses the window's late side at FF, since a gated strip branch speeds up by 1.67 from SS to FF and a lane port register by 1.52.
     - high
     - The window is read and met at both corners in the clock stage (aims of 12 ps late and 50 ps early), and the balance stage finds any early branch at FF by timing. **Fixed.**
     - flat timing's window at SS and FF
   * - X2
     - With input hold budgets of 0, the lane's hold repair padded ``shf_in`` and the control words whatever the top's tree did.
     - medium
     - The lane's input hold budgets come from the routed top at FF less the window's late side: 10 ps for ``shf_in``, 40 ps for ``rst_n``, 0 for the control words, whose 22.0 ps leave nothing (plan, section Timing budgets). The control words' hold buffers at the top stay. **Fixed.**
     - lane hold buffers by port group; flat timing's hold at FF
   * - X3
     - The top's levers alone cannot reach 10% less power: its own logic, clock and wire is 28 mW.
     - medium
     - Measured first: the macros' Liberty power (60.5 of the 109.2 movable mW) is clock pin energy in cycles with the enable low. Each macro's clock is gated by its chip enable in its wrapper, at both levels (plan, section Power on the workload). **Fixed.**
     - power by class before and after (``runs/recovery_measure_1.1.rst``; runs 65 and 68 in the plan, section Power on the workload)
   * - Y1
     - Release 1.2 had no flat timing yet, and the balance stage read the early side at 54.2 ps at SS against its 50 ps aim; a buffer can only delay a strip group, so neither stage can pull the early side back.
     - high
     - Flat timing runs on the release build's sign-off netlists and parasitics and is recorded (``runs/flat_timing_1.2.txt``); both stages report each side against its aim. The early side is not moved by the flow: flat timing holds it to 60 ps. **Fixed** as a check; the early side stays a condition.
     - ``make flat-timing`` on the release build
   * - Y2
     - The room check took a buffer's SS delay as 1.5 times the need, at most 15 ps, while a ``BUFx4f`` adds 22.5 to 28 ps at SS: a shifter column gate with 6 ps of room would be delayed past 60 ps early.
     - medium
     - The room check asks for 30 ps, the buffer's own delay into a large gate at SS. A branch that cannot take it whole is judged leaf by leaf. **Fixed.**
     - the stages' window lines; flat timing's window
   * - Y3
     - The 3 ps threshold on top of the 12 ps late aim kept only 5 ps of the late side in reserve, not 8.
     - low
     - The late aim is 10 ps, so a group is delayed from 13 ps late and 7 ps stay in reserve, as the plan now says. **Fixed.**
     - flat timing's window at FF
   * - Y4
     - The ``rst_n`` hold budget of 40 ps subtracted the window's late side, but the lane reset copy is no strip register and the window does not bound its clock. The plan also placed the control words' hold buffers at the top, where there are none.
     - low
     - ``rst_n`` keeps a hold budget of 0; the plan says that the control words' hold buffers are the lane's. **Fixed.**
     - lane sign-off ``sdc`` and ``slack``; flat timing's hold at FF
   * - Y5
     - Sums in the measurement record: the top gains 4 clock gates, not 8 (16 are in the lanes); the hold rows by net group left out resets and scan chain ends; the top's own logic on the first build was 13.4 mW, not 13.5 (13.7 mW on the release build).
     - low
     - Corrected in ``runs/recovery_measure_1.1.rst`` and the plan. **Fixed.**
     - the record
   * - Y6
     - The specification still said that every clock gate's enable comes from a register, and left the macros out of its list of gated units.
     - low
     - The specification (section Clocks and resets) lists the macros' gates and says that a bank's gate takes the bank's chip enable, a decode of registers a few gates deep. **Fixed.**
     - lane sign-off ``slack`` (the gates' enable setup)
   * - Y7
     - With the macro clocks gated, the bank model's X on a clocked cycle with the enable low can no longer fire, so the bench lost its trap for a read of a stale bank output (a capture moved one cycle late after a read followed by an idle cycle now passes).
     - low
     - **Open.** The testbench and its macro models are locked for this job. The weakness is listed in the README.
     - none

Review of release 1.2 as built, and of the cycle count ECO plan
---------------------------------------------------------------

Release 1.2 was read as built at ``2be226f`` (README, plan, review table,
run records, worst paths, pictures, and the recovery's RTL, constraint and
flow changes) beside a ``make signoff`` from a clean checkout of the release
commit, which passed at both levels. That gave U1 to U4. The plan's section
on the cycle count ECO was then reviewed by one reviewer with no part in it,
from the requirements and that section, with the interface note, the AXI
slave's RTL and the sign-off's notes on ECOs for facts. The reviewer worked
cases by reading, ran no flow, and gave Z1 to Z4, each fixed in the plan
before the ECO was built. Each row gives the fix as it stands at the commit
that the README names, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - finding and failing case
     - severity
     - fix or reason for none
     - covered by
   * - U1
     - CI takes 35.6 minutes against the aim of 20, and the twelve bench runs about 90 s against the 40 s that the sign-off asks, because the lane's 512 byte clock gates simulate slowly; every mutant and gate-level run repeats that cost.
     - medium
     - **Open.** Release 1.4 changes the RTL and bench only for its chain latency, ``STATUS`` and mutant repairs, so the bench's runtime (about 51 s in runs 97 and 98) is still left for a later job, at its cause and never by fewer runs or mutants. CI checks the top's RTL, bench, coverage and mutants once, and its flow part now builds both levels to the hand-off views (33.5 minutes, run 100).
     - CI time from a clean clone; bench run times in the sign-off log
   * - U2
     - The router's noise cures are off and the sign-off does not analyze crosstalk, but the integration notes did not say that the strip nets and the control words over the lanes are unanalyzed, so chip integration would assume they were checked.
     - low
     - The integration notes (section Crosstalk) state that coupling noise and delay were not analyzed, with the longest parallel run of each net class and its layer, measured on the routed top by ``scripts/parallel_runs.py``. **Fixed.**
     - ``runs/coupling_1.2.rst``; the script's bad case ``tests/cases/parallel_runs/no_nets.def``
   * - U3
     - With the macro clocks gated, the bench lost its trap for a stale bank output (row Y7).
     - low
     - **Open** with U1, since the testbench is locked.
     - row Y7
   * - U4
     - The README's targets table left out the port budgets (350, 470 and 850 ps), the SLVT share (at most 32%) and the lane's starting utilization (52%), which the project checks, so their margins could not be seen.
     - low
     - Each has a row in the README's targets table with its measured figure and the run or check behind it: the worst port slack of each group from flat timing, the SLVT share from ``make check-slvt`` and the utilization from the lane's floorplan check. **Fixed.**
     - README, section Targets and results
   * - Z1
     - The bench cannot reach the carry: no run comes near 2^32 cycles, so the high word and every snapshot stay 0, and a carry from bit 30, no carry, a live high word on ``CYCLES_HI`` or no clear would pass; the 64 new flops never toggle and their mutants survive.
     - high
     - Both words are writable, as RISC-V's ``mcycle`` and ``mcycleh`` are, set at the ``clk`` edge after the write through the ``CLEAR`` handoff, so the bench preloads the count below the carry and the 64-bit wrap. The ceiling is 900 cells. The formal proof runs on z3. **Fixed.**
     - the patched bench's ``axi`` run (carry, wrap, nonzero snapshot); ``make proof-cycles`` and its bad case; the ECO's mutant check
   * - Z2
     - A snapshot clear at the edge of its capture tears the pair: a ``CYCLES`` read and a ``CLEAR`` write at one ``axi_clk`` edge return the old low word with a cleared snapshot, a ``CLEAR`` between the reads gives {0, old low}, and a core reset at the read's edge does the same with the unmasked low word.
     - medium
     - The snapshot is cleared only by the AXI reset, capture has priority, and it takes the high word masked as the low word is. A pair read across a ``CLEAR`` or a core reset is the pair from before it, and the interface note states each same-edge outcome. **Fixed.**
     - the ``axi`` run (a read and a ``CLEAR`` at one edge, ``CLEAR`` and each reset between the reads); the proof's ``snapshot_update``
   * - Z3
     - A 700-cell ceiling did not count the read path that copying the changed registers' cones re-adds: a new read entry changes the next state of every ``rdata_q`` flop and ``rresp_q``, whose cones are the whole read mux (about 250 cells) with about 450 counter-to-read-data nets to repair again.
     - medium
     - The logic patch is made at cut points at the D pins of ``rdata_q``, ``rresp_q``, the write response and the low word, and keeps the old mux. Only the new registers' cones are copied. **Fixed.**
     - the ECO's ``[frozen]`` figures and its goal on cells added
   * - Z4
     - The rebuilt start database was to be compared with release 1.2's final DEF, which no commit holds, so from a clean checkout the comparison cannot run.
     - medium
     - A fingerprint of release 1.2's routed top (hash of the sorted cells, masters and places, with the cell and net counts) is committed with its generator, and ``make`` compares the rebuild with it before the ECO stage. **Fixed.**
     - ``make check-eco-start``, run by ``make signoff`` from a clean checkout before the ECO; its bad case ``make check-eco-start-case`` (release 1.3; from release 1.4 the top is laid out from RTL and the check is not run)
