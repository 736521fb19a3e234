{
  "top": "kowhai_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_tag_ram.sv",
    "rtl/lsu_data_ram.sv",
    "rtl/lsu_dirty_ram.sv",
    "rtl/lsu_store_buffer.sv",
    "rtl/lsu_bank_*.sv",
    "rtl/lsu_bank.sv",
    "rtl/lsu_sync2.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_line_ram.sv",
    "rtl/lsu_cbmask_ram.sv",
    "rtl/lsu_request_stage.sv",
    "rtl/lsu_return_stage.sv",
    "rtl/lsu_plru.sv",
    "rtl/lsu_copyback.sv",
    "rtl/lsu_miss_*.sv",
    "rtl/lsu_ring_*.sv",
    "rtl/kowhai_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kowhai_lsu_tb",
    "files": [
      "tb/lsu_tb_*.sv",
      "tb/kowhai_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conflict,unaligned",
      "+test=miss",
      "+test=service",
      "+test=replay",
      "+test=copyback",
      "+test=drain",
      "+test=reset_core",
      "+test=ring,reset_ring,ring_core_reset,ring_reset_pulse,ring_slow_clk",
      "+test=revb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lsu_ref.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "rtl/macros/fakeram_256x64.sv"},
    {"name": "fakeram_256x128", "model": "rtl/macros/fakeram_256x128.sv"},
    {"name": "fakeregfile_128x64", "model": "rtl/macros/fakeregfile_128x64.sv"},
    {"name": "fakeram7_64x256", "model": "rtl/macros/fakeram7_64x256.sv"},
    {"name": "fakeregfile_32x46", "model": "rtl/macros/fakeregfile_32x46.sv"},
    {"name": "lsu_bank", "design": "designs/lsu_bank.json"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/kowhai_lsu.func.sdc"]
  },
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "The TriMedia TM-1 PCI VLIW Media Processor, Hot Chips 1996",
      "Philips Powers Up for Video, Microprocessor Report (TriMedia TM5250)"
    ]
  }
}
