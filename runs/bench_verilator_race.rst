Bench under Verilator: gated-clock logic one edge late
======================================================

The first sign-off bench run (``--only bench`` on ``vpu_top``, RTL of commit
``e200b71`` before the fix) failed all twelve runs, while the same bench passed
all twelve in the four-state simulator.

::

    fail run/test=axi: ERROR cycle 16 [axi] ID: register 000 reads 00000000, expected 56505531
    fail run/test=rows: ERROR cycle 154 [rows] issue_done tag 1 out of order, expected 0

Diagnosis. A monitor bound into the Verilator build showed the AXI slave's
``ar_take`` (``arvalid & arready & aresetn``) still 0 at the ``axi_clk`` edge
where all three inputs were 1, and 1 at the next edge, where ``arvalid`` had
dropped. A small case reproduced it outside the design: a combinational term
that mixes a signal written from a class method with a register clocked by a
gated clock was evaluated one gated edge late. The same term written from a
module-level process was evaluated on time. The bench drove every DUT input
from its class.

Fix. The bench's threads still write the same signals, and module-level
processes copy them onto the DUT's pins 150 ps after each clock edge
(``PIN_SKEW``). The RTL did not change.

==========  ==========  ==========
run set     before      after
==========  ==========  ==========
Verilator   0 of 12     12 of 12
Simulator   12 of 12    12 of 12
==========  ==========  ==========

The workload run then printed ``shifter_bits_per_cycle 512``, ``bank_stalls 0``,
``rotate_latency 4`` and ``chain_latency 6``. The twelve runs take about 9 s
of Verilator time together.
