{
  "top": "vpu_top",
  "files": [
    "rtl/vpu_top.v",
    "rtl/vpu_issue.v",
    "rtl/vpu_sequencer.v",
    "rtl/vpu_sequencer_probe.v",
    "rtl/vpu_block_table.v",
    "rtl/vpu_scoreboard.v",
    "rtl/vpu_scoreboard_rows.v",
    "rtl/vpu_shifter.v",
    "rtl/vpu_transpose.v",
    "rtl/vpu_sram_64x256.v",
    "rtl/vpu_axil.v",
    "rtl/vpu_clock_divider.v",
    "rtl/vpu_clock_gate.v",
    "rtl/vpu_lane.v",
    "rtl/lane_banks.v",
    "rtl/lane_sram_256x64.v",
    "rtl/lane_collector.v",
    "rtl/lane_shuffle.v",
    "rtl/lane_alu.v",
    "rtl/lane_merge.v",
    "rtl/lane_transpose_buffer.v",
    "rtl/lane_control.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "vpu_tb",
    "files": ["tb/vpu_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=rows",
      "+test=chain",
      "+test=alu",
      "+test=masked",
      "+test=gaps",
      "+test=store",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=errors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/check.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "vpu_lane"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vpu_top_func.sdc"]},
  "goal": {"figure": "bench_shifter_bits_per_cycle", "claimed": 512},
  "lineage": {"kind": "own", "documents": []}
}
