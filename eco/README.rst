Cycle count ECO (release 1.3)
=============================

Release 1.3 added the 64-bit cycle count as an ECO on release 1.2's routed
top. These files are that ECO: the RTL and bench patch, the cut-point logic,
the patch planner, the layout stage, the start fingerprint, and the scripts
for its views and picture, with ``signoff/vpu_top_eco.toml`` and
``designs/vpu_top_eco.json`` for its sign-off. They run at release 1.3,
commit ``31f94d3`` (tag ``v1.3``), whose Makefile builds them with
``make eco``.

From release 1.4 the cycle count is part of ``rtl/vpu_axil.v`` and the bench,
and the top is laid out again from that RTL. The patch no longer applies to
the tree, and neither make nor CI uses any file here.
