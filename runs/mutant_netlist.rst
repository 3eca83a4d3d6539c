Mutant netlist with two drivers on a net
========================================

The first mutant run (``signoff run signoff/vpu_top.toml --only
bench,mutants``, commit ``026217a``) stopped before drawing a mutant::

    ERROR mutants      0 of 1 items passed, 439 s
        error run: the bench does not build: %Error-BLKANDNBLK: ... mutated.v:25510:13:
        Blocking and non-blocking assignments to potentially overlapping bits of same packed variable

Diagnosis. Reading the RTL through the sign-off front end (``read_slang``,
``proc``, ``check``) gave 32 "multiple conflicting drivers" warnings. The
front end kept the arguments of ``div_nf`` and ``mod_nf`` in the lane's shuffle
as registers, because the functions were called both from a clocked block and
from a combinational one, and it joined the sequencer's loop variable ``x``,
which a combinational and a clocked loop shared.

Fix. Every function is ``automatic`` and the clocked loop in the sequencer
has its own variable. The front end then reports no conflicting driver, the
bench passes unchanged, and the mutant run builds.
