include = "signoff/vpu_top.limits.toml"
design = "designs/vpu_top.json"
patience = 2

[files]
synth = "build/vpu_top/synth.v"
def = "build/vpu_top/6_final.def"
gds = "build/vpu_top/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "vpu_lane"
lef = "build/vpu_lane/views/vpu_lane.lef"
gds = "build/vpu_lane/6_final.gds"
lib = { slow = "build/vpu_lane/views/vpu_lane_SS.lib", typical = "build/vpu_lane/views/vpu_lane_TT.lib", fast = "build/vpu_lane/views/vpu_lane_FF.lib" }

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# POWER
# Bumps of each rail on a 50 um pitch, VDD and VSS 25 um apart along the
# outline, with 16 um pads. The points are three along a vertical M9 strap
# through each pad centre of the planned 510 x 102 um outline, and must be
# moved onto the straps that cross each pad once the top grid is fixed.
[power]
mode = "func"
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0],
  ["M9", 475.0, 19.0], ["M9", 475.0, 25.0], ["M9", 475.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
  ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0],
  ["M9", 475.0, 69.0], ["M9", 475.0, 75.0], ["M9", 475.0, 81.0],
]
sources.VSS = [
  ["M9", 50.0, 19.0], ["M9", 50.0, 25.0], ["M9", 50.0, 31.0],
  ["M9", 100.0, 19.0], ["M9", 100.0, 25.0], ["M9", 100.0, 31.0],
  ["M9", 150.0, 19.0], ["M9", 150.0, 25.0], ["M9", 150.0, 31.0],
  ["M9", 200.0, 19.0], ["M9", 200.0, 25.0], ["M9", 200.0, 31.0],
  ["M9", 250.0, 19.0], ["M9", 250.0, 25.0], ["M9", 250.0, 31.0],
  ["M9", 300.0, 19.0], ["M9", 300.0, 25.0], ["M9", 300.0, 31.0],
  ["M9", 350.0, 19.0], ["M9", 350.0, 25.0], ["M9", 350.0, 31.0],
  ["M9", 400.0, 19.0], ["M9", 400.0, 25.0], ["M9", 400.0, 31.0],
  ["M9", 450.0, 19.0], ["M9", 450.0, 25.0], ["M9", 450.0, 31.0],
  ["M9", 500.0, 19.0], ["M9", 500.0, 25.0], ["M9", 500.0, 31.0],
  ["M9", 50.0, 69.0], ["M9", 50.0, 75.0], ["M9", 50.0, 81.0],
  ["M9", 100.0, 69.0], ["M9", 100.0, 75.0], ["M9", 100.0, 81.0],
  ["M9", 150.0, 69.0], ["M9", 150.0, 75.0], ["M9", 150.0, 81.0],
  ["M9", 200.0, 69.0], ["M9", 200.0, 75.0], ["M9", 200.0, 81.0],
  ["M9", 250.0, 69.0], ["M9", 250.0, 75.0], ["M9", 250.0, 81.0],
  ["M9", 300.0, 69.0], ["M9", 300.0, 75.0], ["M9", 300.0, 81.0],
  ["M9", 350.0, 69.0], ["M9", 350.0, 75.0], ["M9", 350.0, 81.0],
  ["M9", 400.0, 69.0], ["M9", 400.0, 75.0], ["M9", 400.0, 81.0],
  ["M9", 450.0, 69.0], ["M9", 450.0, 75.0], ["M9", 450.0, 81.0],
  ["M9", 500.0, 69.0], ["M9", 500.0, 75.0], ["M9", 500.0, 81.0],
]
