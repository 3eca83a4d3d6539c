{
  "top": "vpu_top",
  "files": [
    "build/vpu_top_eco/src/rtl/vpu_top.v",
    "build/vpu_top_eco/src/rtl/vpu_issue.v",
    "build/vpu_top_eco/src/rtl/vpu_sequencer.v",
    "build/vpu_top_eco/src/rtl/vpu_sequencer_probe.v",
    "build/vpu_top_eco/src/rtl/vpu_block_table.v",
    "build/vpu_top_eco/src/rtl/vpu_scoreboard.v",
    "build/vpu_top_eco/src/rtl/vpu_shifter.v",
    "build/vpu_top_eco/src/rtl/vpu_transpose.v",
    "build/vpu_top_eco/src/rtl/vpu_sram_64x256.v",
    "build/vpu_top_eco/src/rtl/vpu_axil.v",
    "build/vpu_top_eco/src/rtl/vpu_clock_divider.v",
    "build/vpu_top_eco/src/rtl/vpu_clock_gate.v",
    "build/vpu_top_eco/src/rtl/vpu_lane.v",
    "build/vpu_top_eco/src/rtl/lane_banks.v",
    "build/vpu_top_eco/src/rtl/lane_sram_256x64.v",
    "build/vpu_top_eco/src/rtl/lane_collector.v",
    "build/vpu_top_eco/src/rtl/lane_shuffle.v",
    "build/vpu_top_eco/src/rtl/lane_alu.v",
    "build/vpu_top_eco/src/rtl/lane_merge.v",
    "build/vpu_top_eco/src/rtl/lane_transpose_buffer.v",
    "build/vpu_top_eco/src/rtl/lane_control.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vpu_tb",
    "files": [
      "build/vpu_top_eco/src/tb/vpu_tb.sv"
    ],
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
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "vpu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vpu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shifter_bits_per_cycle",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
