include = ["signoff/vpu_top.limits.toml", "signoff/vpu_top_power.toml"]
design = "designs/vpu_top_eco.json"
patience = 2

# Release 1.3's top: release 1.2's routed top with the cycle count ECO
# (eco/cycle_count.tcl), judged against the patched RTL and its synthesis.
# It runs at release 1.3 (tag v1.3), whose Makefile builds the ECO; from
# release 1.4 the top is laid out from RTL that holds the cycle count, and
# neither make nor CI uses this file.
[files]
synth = "build/vpu_top_eco/synth.v"
def = "build/vpu_top_eco/9_cycles.def"
gds = "build/vpu_top_eco/9_cycles.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["build/vpu_top_eco/src/tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "vpu_lane"
lef = "build/vpu_lane/views/vpu_lane.lef"
gds = "build/vpu_lane/6_final.gds"
lib = { slow = "build/vpu_lane/views/vpu_lane_SS.lib", typical = "build/vpu_lane/views/vpu_lane_TT.lib", fast = "build/vpu_lane/views/vpu_lane_FF.lib" }

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["issue_op[69]", "issue_op[70]", "issue_op[71]", "issue_op[72]", "issue_op[73]", "issue_op[74]", "issue_op[75]", "issue_op[76]", "issue_op[77]", "issue_op[78]", "issue_op[79]", "issue_op[80]", "issue_op[81]", "issue_op[82]", "issue_op[83]", "issue_op[84]", "issue_op[85]", "issue_op[86]", "issue_op[87]", "issue_op[88]", "issue_op[89]", "issue_op[90]", "issue_op[91]", "issue_op[92]", "issue_op[93]", "issue_op[94]", "issue_op[95]"]
reason = "Bits 95 to 69 of an operation are reserved and ignored by the interface."

# FROZEN
# The start is release 1.2's routed top as make rebuilds it, which the ECO
# stage first holds to release 1.2's fingerprint.
[frozen]
start = "build/vpu_top/8_balance.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_axil.cycles_high_q*", "u_axil.cycles_snapshot_q*", "u_axil.load_low_toggle_q*", "u_axil.load_high_toggle_q*", "u_axil.load_low_seen_q*", "u_axil.load_high_seen_q*"]
reason = "the cycle count is added by an ECO on release 1.2's routed top, which keeps its ports, pins, outline, placement and clock tree; the 68 registers that the ECO adds are new sinks on leaf nets of the start's clock tree"

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement behind the lanes' chains, which the RTL already joins to the scan ports; the RTL ties scan_out low"

# POWER
# The feed points come from the floorplan stage, which places them on the M9
# straps under each bump pad of the outline as built.
[power]
mode = "func"

# FAULTS
# BANK_STALLS stays 0 under the parity fault, so the bench catches it by the
# register contents that the gaps run reads back.
[[fault]]
name = "sequencer_parity"
patch = "tests/faults/sequencer_parity.patch"
build = "make eco-src"
fails = "bench:run/test=gaps"

# A late enable breaks the AXI reset rule in every run, and reset_axi is the
# run that holds that rule.
[[fault]]
name = "late_axil_clk_en"
patch = "tests/faults/late_axil_clk_en.patch"
build = "make eco-src"
fails = "bench:run/test=reset_axi"
