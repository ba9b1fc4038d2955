{
  "top": "kvx_rx",
  "files": [
    "rtl/kvx_pkg.sv",
    "rtl/kvx_sync.sv",
    "rtl/kvx_rst_sync.sv",
    "rtl/kvx_clk_gmux.sv",
    "rtl/kvx_clk_gate.sv",
    "rtl/kvx_clock_reset.sv",
    "rtl/kvx_regfile_128x64.sv",
    "rtl/kvx_ram_128x64.sv",
    "rtl/kvx_ram_256x64.sv",
    "rtl/kvx_crc32c.sv",
    "rtl/kvx_parser.sv",
    "rtl/kvx_landing.sv",
    "rtl/kvx_report_fifo.sv",
    "rtl/kvx_ingress.sv",
    "rtl/kvx_admission_fifo.sv",
    "rtl/kvx_tracker_state.sv",
    "rtl/kvx_tracker.sv",
    "rtl/kvx_translator.sv",
    "rtl/kvx_report_merge.sv",
    "rtl/kvx_admission.sv",
    "rtl/kvx_outstanding.sv",
    "rtl/kvx_beat_buffer.sv",
    "rtl/kvx_write_master.sv",
    "rtl/kvx_event_fifo.sv",
    "rtl/kvx_readiness.sv",
    "rtl/kvx_egress.sv",
    "rtl/kvx_apb.sv",
    "rtl/kvx_regs.sv",
    "rtl/kvx_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "net400_clk", "period_ns": 1.2307, "target_ns": 1.2307},
    {"port": "net200_clk", "period_ns": 2.3529, "target_ns": 2.3529},
    {"port": "pclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "net_rst_n", "active": "low", "sync": false},
    {"port": "preset_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kvx_rx_tb",
    "files": [
      "tb/kvx_tb_pkg.sv",
      "tb/kvx_model_pkg.sv",
      "tb/kvx_apb_master.sv",
      "tb/kvx_mac_driver.sv",
      "tb/kvx_noc_slave.sv",
      "tb/kvx_report_sink.sv",
      "tb/kvx_rx_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=reset_net",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=crc",
      "+test=window",
      "+test=slots",
      "+test=noc",
      "+test=readiness",
      "+test=apb",
      "+test=rate_switch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kvx_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kvx_rx_m400.sdc"]},
  "goal": {"figure": "bench_noc_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
