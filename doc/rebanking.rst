Rebanking the lanes onto 256x64 macros
======================================

Each lane holds a quarter of every register, 65,536 bits in 512 slices of
128 bits. The architecture kept them in two ``fakeram_256x128`` macros,
one per bank pair. The new memory release withdraws that shape, so the setup
step builds the kit copy without it and the build fails if any netlist
instantiates it. Each lane now holds its slices in four ``fakeram_256x64``
banks, two per pair, and a pair reads or writes one 128-bit slice as the
single macro did.

Bank map
--------

Row r of register v is in pair ``r[0]`` at word ``8*v + r[3:1]`` (the
specification, section Register layout). The two banks of a pair share the
address, chip enable and write enable, and each holds one half of the slice.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 20 26

   * - bank
     - pair
     - place
     - bytes of the slice
     - rows
   * - 0
     - 0
     - west column, MY
     - 0 to 7
     - even
   * - 1
     - 0
     - west column, MY
     - 8 to 15
     - even
   * - 2
     - 1
     - east column, R0
     - 0 to 7
     - odd
   * - 3
     - 1
     - east column, R0
     - 8 to 15
     - odd

The four banks hold exactly 65,536 bits, and the 32 x 16 rows map one to one
onto (pair, address). The model's map check proves this.

Pair and parity rule
--------------------

The banks are single-port, so in one cycle a lane can read one pair and
write the other. The top keeps a free-running cycle parity, and in a cycle of
parity s every lane reads only pair s. The bank write register writes in the
first cycle in which its pair is not being read. A straight pass writes each
row 7 cycles after its read, in the other parity, so the write goes at once.
The pair is taken from row bit 0 and not from the register number, so that
distance is the same for every source and destination register. Since
release 1.1 the transposes are block passes through each lane's transpose
buffer, and they keep the rule too: a move beat writes the buffer, not a
bank, and a commit writes its row in a cycle of that row's parity, so its
bank write is never held. The rule depends on the cycle and not on the pass,
so any idle gap between operations is safe. A second write that
reaches a held one would be a bank conflict, counted in ``BANK_STALLS``, and
by the rule that count stays 0 (the specification, section The bank rule).

Cost
----

The macro area does not change. A stacked pair stands in the same 16.72 x
84.0 um column as one ``fakeram_256x128``, and the only extra footprint is
the 2 um gap between the two banks of a column. That is about 75 um² per
lane, under 1% of its area, and 2 um of its height.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - per lane
     - 2 x ``fakeram_256x128``
     - 4 x ``fakeram_256x64``
   * - macro area (LEF)
     - 2,809 um²
     - 2,809 um²
   * - macros to place, halos and supply connections
     - 2
     - 4
   * - address, enable and clock pins
     - 22
     - 44
   * - data pins
     - 512
     - 512
   * - inputs that need hold buffers
     - 276
     - 296

The macro count and the control pins double, but the data pins stay at 512,
so the signal pins grow from 534 to 556. Each address and enable net now
drives two macros. The clock-to-output of 218 ps is the same for both shapes,
so the bank read into the collectors keeps its budget (the plan, section
Timing budgets).

The pipeline is the same as with the single macro, because a pair is read and
written in the same cycles as one bank. No latency changes.

Measured figures
----------------

Figures from the release 1.1 build at ``d63e46e``: the bench's workload run
and the lane's sign-off timing of its release run (``runs/release_1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - figure
     - bound
     - measured
   * - rotate latency (``ROT_LAT``), transposes measured
     - 4 cycles
     - 4, run workload
   * - chain latency (``CHAIN_LAT``), worst case
     - 6 cycles
     - 6, run workload
   * - bank stalls in the sustained workload (``BANK_STALLS``)
     - 0
     - 0, run workload
   * - throughput, 128 x ``SHF_COMMITS`` / ``SHF_BUSY``
     - 512 bits a cycle
     - 512, run workload, with every transpose a block pass
   * - setup slack of the lane at SS
     - met at 943 ps
     - +72.6 ps
