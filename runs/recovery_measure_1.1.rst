Power and cells of release 1.1, measured before recovery
========================================================

This record holds the figures that the release 1.2 recovery starts from, and
the estimate of each lever, made from them before the results of the first
release 1.2 layout were read. Power comes from
the sign-off runs of the release build (run 56, design ``d63e46e``), read by
``scripts/power_by_class.py`` from each run's per-instance power table and
its reported total. Cells come from the final DEFs of the same build
(``vpu_lane/6_final.def``, ``vpu_top/8_balance.def``), read by
``scripts/cells_by_class.py``.

Power by class
--------------

Power is the sign-off's ``power_mw`` on the workload at TT. The macros count
twice in it: once with what their Liberty view gives for the simulated
activity, and once with the fixed figure of the limits (3 mW a bank, 5 mW a
staging buffer). The top's total also holds each lane's own total.

==============================  ========  ========
class (mW)                      top       lane
==============================  ========  ========
clock network                   3.13      3.03
registers                       5.11      2.50
combinational logic             1.05      1.83
hold buffers                    0.34      0.09
slew repair buffers             4.73      0.00
timing repair cells             1.27      0.69
port buffers                    0.22      0.07
macros, Liberty view            12.01     12.12
macros, fixed figure            20.00     12.00
lanes (4 x 32.33)               129.31
total                           177.17    32.33
logic switching and internal    15.49     8.15
logic leakage                   0.36      0.06
==============================  ========  ========

By unit, without macros: the top's sequencer 1.88 mW, transpose 1.08,
AXI4-Lite slave 0.45, shifter columns 0.39, issue 0.35, scoreboard 0.15, and
9.64 mW in cells that the layout added; the lane's transpose buffer 1.70 mW,
control 0.75, merge 0.14, collectors 0.14, banks' own logic 0.13, shuffle
0.05, and 3.47 mW in cells that the layout added. Cells whose synthesized
names carry no module (1.90 mW at the top, 1.83 in a lane) are not given a
unit.

The largest movable class is the macros' Liberty power: 60.5 of the 109.2
mW that the layout and the RTL can move (4 x 12.12 in the lanes, 12.01 at
the top). Almost all of it is the clock pin's internal energy (1.345 pJ an
edge), drawn in every cycle whether the macro is enabled or not. On the
workload the banks' chip enables are high in 31% of cycles, the load
buffers' in 27% and 8%, the store buffers' in 9%.

Added cells by the nets that carry them
---------------------------------------

================  ================  ========  ========
class             net group         top       lane
================  ================  ========  ========
slew repair       internal logic    14,519    0
slew repair       shifter data      3,590     0
slew repair       macro inputs      2,558     1
slew repair       other             1,628     3
hold              internal logic    9,230     3,422
hold              ports             1,010     435
hold              macro inputs      631       153
hold              resets            29        2
hold              scan chain ends   4         4
timing repair     all               7,965     1,671
port buffers      all               723       455
clock             all               657       234
================  ================  ========  ========

A net group is named by the cells or ports at both ends of a chain of added
buffers. The lane's 435 port hold buffers are 229 on ``shf_in`` and 206 on
the control words.

Hold buffers by the pin at the end of their chain:

==========================  ========  ========
endpoint                    top       lane
==========================  ========  ========
scan input of a flop        8,177     3,279
data input of a flop        1,878     576
macro input                 631       151
other                       218       10
==========================  ========  ========

The flow repairs hold with both corners loaded, so a buffer is not split by
the corner that asked for it. That split was not computed.

Causes
------

* Slew repair. The route stage's repair found 17,857 nets into or over the
  lanes that the router's own noise cures want sharper (RSZ-9972) and put
  22,893 buffers on 18,431 nets. No limit of the design or of the sign-off
  asks for these cures.
* Hold on scan inputs. Chains were stitched by location alone, so a shift
  path ran between flops under different clock gates in 4,232 of the top's
  links, and 4,198 of those got hold buffers. Links under one gate got them
  in 1,680 of 4,083.
* Lane port inputs. The lane's input hold budgets were 0, so ``shf_in`` and
  the control words were padded as if the top's register stood at the pin.

Levers and estimates
--------------------

==========================================  ===============  ================
lever                                       power (mW)       top cells
==========================================  ===============  ================
macro clock gated by its chip enable        -31.5 lanes,     +4 gates
                                            -9.9 top         (+16 in lanes)
noise cures off at both levels              -4 top           -20,000
scan links kept under one clock net         -0.3 top         -8,000
lane input hold budgets from the top        -0.05 a lane     none
SLVT back to LVT where slack allows         under -0.3       none
==========================================  ===============  ================

The macro estimate is the clock pin's share (2.85 of a macro's 3.03 mW)
times the cycles with the enable low. The macro fixed figures (68 mW) and
the lanes' and the top's leakage (0.60 mW together at TT) do not move, so
the SLVT swap is left last and may not pay for a layout run.
