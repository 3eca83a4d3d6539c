Collector entries and lane size
===============================

The lane was synthesized alone with each accepted value of
``COLLECTOR_ENTRIES``, against its functional constraints at 943 ps, to find
the value that lands nearest the planned 22,000 cells. The parameter was
overridden only for these builds (``make collector-sizes``), at commit
``4751391`` with the RTL default still at 2.

Each entry adds three 128-bit registers (one for each read port) and widens
the entry selects, so every step adds about 390 flops and 470 to 780 cells.
Cell counts include the four bank macros and are taken before scan swap,
clock tree and repair.

=================  ======  ==============  ========  ===============
entries            cells   area (um2)      SLVT      from 22,000
=================  ======  ==============  ========  ===============
1                  18,542  5,052           17.0%     -3,458
2 (planned)        19,008  5,201           16.1%     -2,992
3                  19,763  5,366           16.4%     -2,237
4                  20,540  5,534           18.0%     -1,460
=================  ======  ==============  ========  ===============

The value nearest 22,000 cells is 4, not the planned 2, and the RTL default
is now 4 (commit ``026217a``). Even so the lane stays about 1,460 cells under
the estimate; no function was added to close the gap. Throughput does not
depend on the value, since the schedules use one entry per port.

Notes:

* The SLVT share stays under the 32% limit at every value. Synthesis prices
  SLVT cells at 10% more area than their LVT twins, which halved the share
  from about 30% for 0.4% of area and 1 ps of slack.
* The worst estimated path at every value is a port path into ``shf_out``
  (about 12 ps short). Synthesis counts the whole clock tree against output
  budgets, while sign-off counts them from the mean arrival at the port
  registers, so this miss is not real. The worst path between registers runs
  from the C2 element-width register into the shuffle's byte enables and is
  about 7 ps short before placement.
* The counts will change while the RTL is completed. The table is rebuilt by
  ``make collector-sizes``.

Release 1.1, with the transpose buffer
--------------------------------------

``make collector-sizes`` on the lane with the transpose buffer and the block
pack and unpack modes (``7e48443`` to ``c856011``), SS, high effort, ideal
clocks:

=======  ======  ============  =====  ===========================
entries  cells   area (um2)    SLVT   worst slack, ideal (ps)
=======  ======  ============  =====  ===========================
1        27,729  7,138.4       2.6%   -4.1
2        28,331  7,299.5       3.0%   -4.3
3        28,637  7,416.2       2.4%   +5.7
4        29,994  7,655.9       3.5%   +19.0
=======  ======  ============  =====  ===========================

One entry comes nearest 22,000 cells, though none comes near it, and is set
in ``vpu_lane.v`` (``927e93e``). The -4.1 ps path runs from the ALU's
function register into ``shf_out``, logic that the buffer did not change,
and the layout closes it.
