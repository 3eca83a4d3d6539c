{
  "top": "vpu_lane",
  "files": [
    "rtl/vpu_lane.v",
    "rtl/lane_banks.v",
    "rtl/lane_sram_256x64.v",
    "rtl/lane_collector.v",
    "rtl/lane_shuffle.v",
    "rtl/lane_alu.v",
    "rtl/lane_merge.v",
    "rtl/lane_transpose_buffer.v",
    "rtl/lane_control.v",
    "rtl/vpu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vpu_tb",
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
      "tb/vpu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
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
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vpu_lane_func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
