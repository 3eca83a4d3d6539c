Runs
====

One row for each run that decided something. WNS and TNS are setup figures
at SS, hold at FF, in ps; overflow is global-route overflow in tracks; DRC is
the router's or the deck's count; area is the die. "flow" figures come from
the flow's own extraction, "sign-off" figures from the sign-off command.

=====  ========  =====================================  ==============  ==========  ========  ======  ========  ===  ===========  =============================
run    commit    what                                   stage reached   WNS         TNS       hold    overflow  DRC  area (um2)   record
=====  ========  =====================================  ==============  ==========  ========  ======  ========  ===  ===========  =============================
1      4751391   lane sizing, COLLECTOR_ENTRIES 1..4    synthesis       --          --        --      --        --   --           ``collector_entries.rst``
2      e200b71   bench under Verilator (sign-off)       bench           --          --        --      --        --   --           ``bench_verilator_race.rst``
3      026217a   first mutant run                       mutants         --          --        --      --        --   --           ``mutant_netlist.rst``
4      4751391   lane placed (flow)                     placement       +41.2       0         -10.0   1         --   9,037        ``lane_route.rst``
5      4751391   lane routed, banks touching (flow)     detailed route  --          --        --      0         2    9,037        ``lane_route.rst``
6      8e55f18   lane routed, banks apart (flow)        final           +10.0       0         +5.8    0         0    9,037        ``lane_route.rst``
7      8e55f18   lane whole sign-off, first             sign-off        +21.0       0         +5.2    0         0    9,037        ``signoff_vpu_lane.txt``
8      485429a   lane whole sign-off, third             SIGNOFF PASS    +30.1       0         +6.3    0         0    9,037        ``signoff_vpu_lane.txt``
9      scratch   top, first floorplan, 14 um strip      global route    -30.2       -51.2     --      20,859    --   --           ``top_floorplan.rst``
10     scratch   top, 80-row strip, fixed registers     global route    +63.7       0         --      2,887     --   --           ``top_floorplan.rst``
11     bd3ab5c   top placed and clock tree (flow)       clock tree      +8.1        0         +10.0   --        --   61,572       ``top_floorplan.rst``
12     485429a   top, 120-row strip (flow)              final           +27.2       0         +1.3    22        0    74,140       ``top_floorplan.rst``
13     485429a   top whole sign-off, first              sign-off        +53.0       0         +2.4    22        0    74,140       ``signoff_top_first.rst``
14     c301d4a   top with every port buffered (flow)    final           -55.1       -6,068    -8.0    40        0    74,140       ``signoff_top_first.rst``
15     c301d4a   top sign-off, second                   sign-off        +53.0       0         +2.4    22        0    74,140       ``signoff_top_second.rst``
16     scratch   top grid trials on the routed top      grid solve      --          --        --      --        --   74,140       ``top_grid.rst``
17     0334947   top, M8 5.6 um, wide stacks (flow)     global route    +90.8 pl.   0         --      201       --   74,140       ``top_grid.rst``
18     c938cb8   top, M8 10.8 um (flow)                 detail route    +57.3 cts   0         --      12        29   74,140       ``top_grid.rst``
19     02ff1b2   top, M8 10.0 um (flow)                 final           +28.8       0         +1.6    61        0    74,140       ``top_grid.rst``
20     6a79a5f   top sign-off on run 19, before ECO     sign-off        +53.0       0         +4.4    61        88   74,140       ``signoff_top_third.rst``
21     e583d5f   top, three stacks under mid pair       ECO             +41.3       0         +9.7    13        0    74,140       ``top_grid.rst``
22     0446854   lane whole sign-off, final             SIGNOFF PASS    +28.5       0         +8.3    0         0    9,037        ``signoff_vpu_lane.txt``
23     0446854   top whole sign-off, final              SIGNOFF PASS    +53.5       0         +8.4    13        0    74,140       superseded by run 26
24     0446854   flat timing across both levels         own check       +25.3       0         +8.3    --        --   74,140       superseded by run 27
25     829a8a2   top ECO: clock leaves resized (flow)   ECO             +41.0       0         +9.7    13        0    74,140       ``flat_timing_829a8a2.txt``
26     829a8a2   top whole sign-off, final              SIGNOFF PASS    +53.7       0         +8.6    13        0    74,140       ``signoff_vpu_top_final.txt``
27     829a8a2   flat timing across both levels         own check       +25.3       0         +8.3    --        --   74,140       ``flat_timing_829a8a2.txt``
28     82ce055   lane clock trials and routed lane      final           +36.1       0         +8.5    0         0    9,162        ``lane_clock.rst``
29     scratch   top clock-stage trials (13)            clock tree      --          --        --      --        --   74,140       ``clock_margin.rst``
30     4e1400e   top, ECO with leaf resizing (flow)     ECO             +3.6        0         -9.0    --        0    74,140       ``signoff_closure.rst``
31     scratch   top with clock-gate copies (flow)      global route    --          --        --      104       --   74,140       ``signoff_closure.rst``
32     418de79   top, ECO without leaf resizing (flow)  ECO             +22.9       0         +12.6   --        0    74,140       ``signoff_closure.rst``
33     418de79   lane whole sign-off                    SIGNOFF OPEN    +44.2       0         +8.5    0         0    9,162        ``signoff_closure.rst``
34     418de79   top whole sign-off, first              SIGNOFF FAIL    +36.8       0         +5.7    --        0    74,140       ``signoff_closure.rst``
35     418de79   top whole sign-off, second             SIGNOFF OPEN    +36.8       0         +5.7    --        0    74,140       ``signoff_closure.rst``
36     418de79   flat timing across both levels         own check       +5.6        0         +6.1    --        --   74,140       ``flat_timing.txt``
37     scratch   top clock trials t14 to t21            clock tree      --          --        --      --        --   74,140       ``clock_margin.rst``
38     scratch   lane and top, high-effort synthesis    route failed    --          --        --      62        --   74,140       ``lane_area.rst``
39     ddb07a2   top default, lane high effort (flow)   ECO             +30.3       0         +9.9    95        0    74,140       ``lane_area.rst``
40     39eedb4   make signoff from a clean checkout     SIGNOFF FAIL    +26.8       0         +8.0    0         0    8,941        ``release_1.0.rst``
41     39eedb4   lane whole sign-off, recorded          SIGNOFF PASS    +26.8       0         +8.0    0         0    8,941        ``release_1.0.rst``
42     39eedb4   top whole sign-off, recorded           SIGNOFF OPEN    +29.4       0         +9.7    95        0    74,140       ``release_1.0.rst``
43     39eedb4   flat timing across both levels         own check       +22.6       0         +8.0    --        --   74,140       ``flat_timing.txt``
44     0642477   lane and top with the block passes     stopped         -207.7      -39,083   +25.7   38        --   89,673       ``top_strip.rst``
45     scratch   top strip and density trials           global route    --          --        --      --        --   --           ``top_strip.rst``
46     52df810   top, strip of 150 rows (flow)          ECO             +5.6        0         +10.6   40        0    95,551       ``top_strip.rst``
47     62bdf0f   top, strip of 150 rows, second         stopped         -271.3      -96,903   +17.4   57        --   95,551       ``top_strip.rst``
48     scratch   top strip of 170 and 190 rows          global route    +3.4        0         +25.2   1         --   99,321       ``top_strip.rst``
49     f48f299   lane and top, strip of 170 rows        ECO             +3.0        0         +10.2   1         0    99,321       ``top_strip.rst``
50     1f4ac44   lane whole sign-off, recorded          SIGNOFF PASS    +72.6       0         +7.7    0         0    12,676       ``signoff_vpu_lane_1.1.txt``
51     8f4f38e   top whole sign-off, recorded           SIGNOFF PASS    +5.8        0         +6.6    1         0    99,321       ``signoff_vpu_top_1.1.txt``
52     8f4f38e   flat timing across both levels         own check       +8.9        0         +7.7    --        --   99,321       ``flat_timing_1.1.txt``
53     2a1192a   top clock balance stage (flow)         balance         +7.0        0         +6.9    --        0    99,321       ``strip_window.rst``
54     2a1192a   top timing checks and flat timing      sign-off part   +8.7        0         +5.9    --        --   99,321       ``strip_window.rst``
55     2a1192a   top whole sign-off, recorded           SIGNOFF PASS    +8.7        0         +5.9    1         0    99,321       ``signoff_vpu_top_1.1_balanced.txt``
56     d63e46e   make signoff from a clean checkout     SIGNOFF PASS    +8.7        0         +5.9    1         0    99,321       ``release_1.1.rst``
57     9883750   lane release run                       SIGNOFF PASS    +72.6       0         +7.7    0         0    12,676       ``signoff_vpu_lane_release_1.1.txt``
58     9883750   top release run                        SIGNOFF PASS    +8.7        0         +5.9    1         0    99,321       ``signoff_vpu_top_release_1.1.txt``
59     555f33d   release 1.2, first build (flow)        balance         +40.8       0         +12.9   3         0    99,321       ``strip_window_1.2.rst``
60     555f33d   power checks alone, both levels        sign-off part   --          --        --      --        --   --           ``recovery_measure_1.1.rst``
61     555f33d   lane whole sign-off, recorded          SIGNOFF FAIL    +69.8       0         +2.5    5         0    12,676       ``strip_window_1.2.rst``
62     555f33d   release 1.1 RTL, same scripts (flow)   balance         +42.2       0         +10.6   5         0    99,321       ``strip_window_1.2.rst``
63     scratch   room of 30 ps, then leaf by leaf       balance         +34.0       0         +11.3   9         0    99,321       ``strip_window_1.2.rst``
64     99cf5b1   release 1.2 rebuild (flow)             balance         +55.6       0         +12.3   6         0    99,321       ``strip_window_1.2.rst``
65     99cf5b1   lane whole sign-off, recorded          SIGNOFF PASS    +58.8       0         +4.5    7         0    12,676       ``signoff_vpu_lane_1.2.txt``
66     99cf5b1   top whole sign-off, stopped            electrical      --          --        --      6         --   99,321       ``release_1.2.rst``
67     823bade   balance stage with slew repair (flow)  balance         +55.6       0         +12.3   6         0    99,321       ``release_1.2.rst``
68     823bade   top whole sign-off, recorded           SIGNOFF PASS    +64.7       0         +10.3   6         0    99,321       ``signoff_vpu_top_1.2.txt``
69     823bade   own checks with flat timing            own checks      +39.8       0         +6.7    --        --   99,321       ``flat_timing_1.2.txt``
70     bd9d281   make signoff from a clean checkout     SIGNOFF PASS    +64.7       0         +10.3   6         0    99,321       ``release_1.2.rst``
71     bd9d281   lane release run                       SIGNOFF PASS    +58.8       0         +4.5    7         0    12,676       ``signoff_vpu_lane_release_1.2.txt``
72     bd9d281   top release run                        SIGNOFF PASS    +64.7       0         +10.3   6         0    99,321       ``signoff_vpu_top_release_1.2.txt``
73     bd9d281   CI from a clean clone, empty home      passed          --          --        --      --        --   --           ``release_1.2.rst``
74     scratch   patched bench, lock, design and bench  bench           --          --        --      --        --   --           ``eco_cycles_1.3.rst``
75     scratch   ECO, four new sinks a leaf (flow)      placement       --          --        --      --        --   99,321       ``eco_cycles_1.3.rst``
76     scratch   ECO, tail at the port buffer (flow)    scan            --          --        --      --        --   99,321       ``eco_cycles_1.3.rst``
77     scratch   ECO, fill put back over moved cells    fill            --          --        --      --        --   99,321       ``eco_cycles_1.3.rst``
78     scratch   ECO to the end (flow)                  ECO             +16.7       0         +12.0   --        0    99,321       ``eco_cycles_1.3.rst``
79     scratch   frozen and equiv on run 78             sign-off part   --          --        --      --        --   99,321       ``eco_cycles_1.3.rst``
80     scratch   ECO, start cells locked (flow)         ECO             +15.4       0         +11.2   --        0    99,321       ``eco_cycles_1.3.rst``
81     scratch   top ECO whole sign-off, recorded       SIGNOFF FAIL    +28.7       0         -2.1    --        0    99,321       ``signoff_vpu_top_eco_1.3.txt``
82     scratch   shift scene replaced the func mode     repair          --          --        --      --        --   99,321       ``eco_cycles_1.3.rst``
83     04e9c52   ECO, hold in both modes (flow)         ECO             +14.1       0         +11.2   --        0    99,321       ``eco_cycles_1.3.rst``
84     04e9c52   top ECO sign-off but RTL-only checks   sign-off part   +27.6       0         +6.1    --        0    99,321       ``signoff_vpu_top_eco_1.3.txt``
85     04e9c52   own checks with flat timing            own checks      +27.1       0         +3.1    --        --   99,321       ``eco_cycles_1.3.rst``
86     31f94d3   make signoff from a clean checkout     SIGNOFF PASS    +27.6       0         +6.1    --        0    99,321       ``release_1.3.rst``
87     31f94d3   lane release run                       SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``signoff_vpu_lane_release_1.3.txt``
88     31f94d3   top release run                        SIGNOFF PASS    +27.6       0         +6.1    --        0    99,321       ``signoff_vpu_top_eco_release_1.3.txt``
89     31f94d3   CI from a clean clone, empty home      passed          --          --        --      --        --   --           ``release_1.3.rst``
90     cbc318b   top from RTL with cycle count (flow)   balance         +39.6       0         +12.7   --        0    99,321       ``chain_latency_1.4.rst``
91     cbc318b   chain table and STATUS reads, bench    bench FAIL      --          --        --      --        --   --           ``chain_latency_1.4.rst``
92     9cdabf6   top, repaired sequencer (flow)         balance         +43.4       0         +10.4   --        0    99,321       ``chain_latency_1.4.rst``
93     804a5af   top whole sign-off, recorded           SIGNOFF FAIL    +61.1       0         +9.4    --        0    99,321       ``chain_latency_1.4.rst``
94     3af1639   lane whole sign-off, recorded          SIGNOFF FAIL    +58.8       0         +4.5    --        0    12,676       ``chain_latency_1.4.rst``
95     f207f34   lane whole sign-off, recorded          SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``chain_latency_1.4.rst``
96     f207f34   top whole sign-off, stopped            lock            --          --        --      --        --   99,321       ``chain_latency_1.4.rst``
97     e5d094c   lane whole sign-off, recorded          SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``signoff_vpu_lane_1.4.txt``
98     e5d094c   top whole sign-off, recorded           SIGNOFF PASS    +61.1       0         +9.4    --        0    99,321       ``signoff_vpu_top_1.4.txt``
99     e5d094c   own checks with flat timing            own checks      +51.8       0         +9.0    --        --   99,321       ``chain_latency_1.4.rst``
100    e298c77   CI from a clean clone, empty home      passed          --          --        --      --        --   --           ``chain_latency_1.4.rst``
101    e298c77   lane release run                       SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``signoff_vpu_lane_release_1.4.txt``
102    e298c77   top release run                        SIGNOFF PASS    +61.1       0         +9.4    --        0    99,321       ``signoff_vpu_top_release_1.4.txt``
103    56c799b   bench, row rule, three RTL copies      bench           --          --        --      --        --   --           ``chain_latency_1.5.rst``
104    56c799b   top, mended scoreboard (flow)          balance         +41.4       0         +11.7   3         0    99,321       ``chain_latency_1.5.rst``
105    905414a   lane whole sign-off, recorded          SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``signoff_vpu_lane_1.5.txt``
106    905414a   top whole sign-off, recorded           SIGNOFF PASS    +57.2       0         +10.9   --        0    99,321       ``signoff_vpu_top_1.5.txt``
107    905414a   own checks with flat timing            own checks      +29.9       0         +9.0    --        --   99,321       ``chain_latency_1.5.rst``
108    907fb8a   CI from a clean clone, empty home      passed          --          --        --      --        --   --           ``chain_latency_1.5.rst``
109    907fb8a   lane release run                       SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``signoff_vpu_lane_release_1.5.txt``
110    907fb8a   top release run                        SIGNOFF PASS    +57.2       0         +10.9   --        0    99,321       ``signoff_vpu_top_release_1.5.txt``
111    2f5917a   bench, two-pass scoreboard, copies     bench           --          --        --      --        --   --           ``chain_latency_1.6.rst``
112    2f5917a   top, two-pass scoreboard (flow)        balance         +5.1        0         +12.4   --        0    99,321       ``chain_latency_1.6.rst``
113    2f5917a   lane whole sign-off, superseded        SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``chain_latency_1.6.rst``
114    2f5917a   top whole sign-off, stopped            slack           +7.4        0         --      --        --   99,321       ``chain_latency_1.6.rst``
115    81d449c   bench, span scoreboard, copies         bench           --          --        --      --        --   --           ``chain_latency_1.6.rst``
116    81d449c   top, span scoreboard (flow)            balance         +30.6       0         +11.7   --        0    99,321       ``chain_latency_1.6.rst``
117    b1dd807   top, slew repair after hold (flow)     balance         +31.1       0         +12.3   1         0    99,321       ``chain_latency_1.6.rst``
118    b1dd807   lane whole sign-off, recorded          SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``chain_latency_1.6.rst``
119    b1dd807   top whole sign-off, recorded           SIGNOFF PASS    +42.9       0         +11.5   --        0    99,321       ``chain_latency_1.6.rst``
120    fd4619e   lane whole sign-off, recorded          SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``signoff_vpu_lane_1.6.txt``
121    fd4619e   top whole sign-off, recorded           SIGNOFF PASS    +42.9       0         +11.5   --        0    99,321       ``signoff_vpu_top_1.6.txt``
122    fd4619e   own checks with flat timing            own checks      +37.5       0         +9.0    --        --   99,321       ``chain_latency_1.6.rst``
123    f71e624   CI from a clean clone, empty home      passed          --          --        --      --        --   --           ``chain_latency_1.6.rst``
124    f71e624   lane release run                       SIGNOFF PASS    +58.8       0         +4.5    --        0    12,676       ``signoff_vpu_lane_release_1.6.txt``
125    f71e624   top release run                        SIGNOFF PASS    +42.9       0         +11.5   --        0    99,321       ``signoff_vpu_top_release_1.6.txt``
=====  ========  =====================================  ==============  ==========  ========  ======  ========  ===  ===========  =============================

Run 14 was reverted. Runs 9 and 10 are two of the eleven scratch placements
that led to the committed top floorplan; the record gives all of them. Run
24 passed setup, hold, skew and port spread and missed the insertion target
(351.2 ps against 350 ps at SS); after the ECO of run 25, run 27 passes every
check (349.8 ps). Runs 23 and 24 are superseded by 26 and 27, whose records
replaced theirs. Runs 33 to 36
are the rebuild after the review of the built design; run 33 is the lane's
second whole run at that commit (its first ended FAIL on the die-area goal,
before the goal was listed). Runs 40 to 43 are the release: ``make signoff``
from a clean checkout stopped at the lane's ``record`` check, since
``signoff.csv`` still held the figures of ``418de79``, and runs 41 and 42 are
the whole runs made again with ``--record`` on the same build. Run 38 left
9,376 router violations in the top. Runs 44 to 52 are release 1.1: run 44 was
stopped in detailed routing with about 10,000 violations, run 47 at global
route, and run 49 is the build that runs 50 to 52 judge. Run 52 fails only
the strip-to-lane window's late side at FF (25.3 ps against 20 ps), which
``signoff/pending`` listed until run 53. Run 53 is the clock balance stage
on the ECO database of run 49, which run 54 judged with the sign-off's
placement, parasitics, corners, slack, electrical, routing and clocks checks
alone and with flat timing on their parasitics (window at FF 18.3 ps late),
and run 55 is the top's whole run on it, whose figures replace run 51's in
``signoff.csv``. Run 56 is the release build: ``make signoff`` from a clean
checkout, with both levels' whole runs and the own checks (lane +72.6 ps,
top +8.7 ps), and runs 57 and 58 are the release runs on that build at the
tagged commit.
Runs 59 to 67 are release 1.2. Run 59 is the first build with the macro
clock gates, the noise cures off and the new scan order and strip clock,
and run 60 its power checks alone (lane 24.05 mW, the top's own part 35.56
mW). Run 61 failed only the ``sdc`` check, whose port budgets did not yet
carry the lane's new hold budgets. Run 62 builds release 1.1's RTL through
the same clock scripts. Run 63 is the balance stage on the ECO database of a
build between runs 59 and 64, in a scratch folder. Run 66 was stopped after
its ``electrical`` check failed on two hold buffers of the balance stage
(32 fF against 23 fF at staging-buffer inputs), which run 67 repairs.
Runs 65 (lane) and 68 (top) are the whole runs of the release build, and
run 69 its own checks. Run 70 is ``make signoff`` from a clean checkout of
the tagged commit, runs 71 and 72 the release runs on that build, and run
73 CI with the mutant check back in. Two earlier CI attempts at the same
commit were stopped and discarded: the first ran with a cleared
environment, and the second shared its folder and log with the first's
leftover processes.
Runs 74 to 84 are the cycle count ECO of release 1.3 on release 1.2's
rebuilt top (``eco_cycles_1.3.rst``). Runs 75 to 83 build the ECO stage,
in ``build/vpu_top_eco`` or a scratch folder, and run 81 is the ECO'd top's
first whole sign-off; run 84 judges the final ECO build with every check
but those that read only the RTL and bench, which run 81 passed on the same
RTL and bench. Run 85 is the own checks on that build, flat timing included. Run 86 is
``make signoff`` from a clean checkout of the tagged commit, runs 87 and 88
the release runs on that build, and run 89 CI.
Runs 90 to 102 are release 1.4 (``chain_latency_1.4.rst``). Run 90 lays
out the RTL with the cycle count before the repair, run 91 is the new bench
tests on that RTL, and run 92 the repaired RTL's layout, which the later
runs judge. Run 93 failed only ``levels``, since no run of the lane had yet
judged its GDS on this build, and its power left the lanes out for the same
reason. Run 94 failed only ``faults``: the withdrawn-shape check then built
the hand-off views itself, which the fault's copy of the project cannot.
Run 95 passed but left lane mutant 16 alive, run 96 was stopped when the
bench gained the test that kills it, runs 97 to 99 judge the final
files, run 100 is CI, and runs 101 and 102 are the release runs at the
release commit.
Runs 103 to 110 are release 1.5 (``chain_latency_1.5.rst``): the bench on
the mended scoreboard and copies (103), its layout (104), the whole runs
(105, 106), the own checks (107), CI (108) and the release runs (109, 110).
Runs 111 to 122 are release 1.6 (``chain_latency_1.6.rst``). Runs 111 to
114 judged the two-pass scoreboard of ``2f5917a``, which the span
scoreboard of ``81d449c`` replaced: run 113 passed, and run 114 was stopped
once the bench in the working copy had moved past its RTL. Run 116 is the
first layout of ``81d449c``, which left slew misses, and run 117 the layout
after the flow's repair. Runs 118 and 119 passed on the files of
``b1dd807``; runs 120 to 122 judge those of ``fd4619e``, whose bench kills
a mutant that run 119 left. Run 123 is CI and runs 124 and 125 the release
runs at the release commit ``f71e624``.
The sign-off figures of the latest runs are in ``signoff.csv``.
