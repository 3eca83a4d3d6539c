include = "signoff/vpu_lane.limits.toml"
patience = 3
design = "designs/vpu_lane.json"

[files]
synth = "build/vpu_lane/synth.v"
def = "build/vpu_lane/6_final.def"
gds = "build/vpu_lane/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

# The staging buffers belong to the top, whose RTL the bench runs around the lane.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vpu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# PORT BUDGETS
# Derived from the pass pipeline in the lane's functional SDC, against 943 ps.
# The hold budget of shf_in comes from the routed top's earliest
# data at the lane pins less the window's late side (the plan, section
# Timing budgets).
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lane_id"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "shf_in*"
modes = ["func"]
input_ns = [0.010, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "shf_out*"
modes = ["func"]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["ctl_old_row[0]", "ctl_old_row[1]", "ctl_old_row[2]", "ctl_old_row[3]"]
reason = "A port's entry is the row modulo COLLECTOR_ENTRIES, which is 1, so the old-destination row selects nothing. The port carries the whole row so that the lane serves every COLLECTOR_ENTRIES value from 1 to 4."

# FAULTS
# The synthesis rule deletes a netlist that names the withdrawn shape, so the
# fault is put into the final netlist that the check reads.
[[fault]]
name = "withdrawn_bank"
patch = "tests/faults/withdrawn_bank.patch"
build = "test ! -L build && sed -i 's/^ fakeram_256x64 / fakeram_256x128 /' build/vpu_lane/6_final.v"
command = "make check-withdrawn"
says = "build/vpu_lane/6_final.v instantiates fakeram_256x128"
needs = ["build/vpu_lane/synth.v", "build/vpu_lane/2_floorplan.v", "build/vpu_lane/6_final.v", "build/vpu_lane/views/vpu_lane.v", "build/vpu_lane/views/vpu_lane_pwr.v", "build/vpu_top/synth.v", "build/vpu_top/2_floorplan.v", "build/vpu_top/6_final.v", "build/vpu_top/7_eco.v", "build/vpu_top/8_balance.v", "build/vpu_top/views/vpu_top.v", "build/vpu_top/views/vpu_top_pwr.v", "build/handoff/vpu_lane/vpu_lane.v", "build/handoff/vpu_lane/vpu_lane_pwr.v", "build/handoff/vpu_top/vpu_top.v", "build/handoff/vpu_top/vpu_top_pwr.v"]
