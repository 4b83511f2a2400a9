{
  "top": "lzc",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_hash.sv",
    "rtl/tx_probe.sv",
    "rtl/cand_table.sv",
    "rtl/tx_candidate.sv",
    "rtl/tx_history.sv",
    "rtl/tx_verify.sv",
    "rtl/tx_packer.sv",
    "rtl/tx_lanes.sv",
    "rtl/tx_checkpoint.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_merge.sv",
    "rtl/rx_parser.sv",
    "rtl/rx_copy.sv",
    "rtl/rx_history.sv",
    "rtl/rx_egress.sv",
    "rtl/ring_node.sv",
    "rtl/core_regs.sv",
    "rtl/lzc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "rx_fclk0", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "rx_fclk1", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx0_rst_n", "active": "low", "sync": false},
    {"port": "rx1_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lzc_tb",
    "files": ["tb/lzc_model.sv", "tb/lzc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=window",
      "+test=rx_tokens",
      "+test=retry",
      "+test=rx_faults",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=reset_cross",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lzc_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lzc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
