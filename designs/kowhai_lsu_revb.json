{
  "top": "kowhai_lsu",
  "files": [
    "build/revb/rtl/lsu_pkg.sv",
    "build/revb/rtl/lsu_clock_gate.sv",
    "build/revb/rtl/lsu_tag_ram.sv",
    "build/revb/rtl/lsu_data_ram.sv",
    "build/revb/rtl/lsu_dirty_ram.sv",
    "build/revb/rtl/lsu_store_buffer.sv",
    "build/revb/rtl/lsu_bank_*.sv",
    "build/revb/rtl/lsu_bank.sv",
    "build/revb/rtl/lsu_sync2.sv",
    "build/revb/rtl/lsu_reset_sync.sv",
    "build/revb/rtl/lsu_line_ram.sv",
    "build/revb/rtl/lsu_cbmask_ram.sv",
    "build/revb/rtl/lsu_request_stage.sv",
    "build/revb/rtl/lsu_return_stage.sv",
    "build/revb/rtl/lsu_plru.sv",
    "build/revb/rtl/lsu_copyback.sv",
    "build/revb/rtl/lsu_miss_*.sv",
    "build/revb/rtl/lsu_ring_*.sv",
    "build/revb/rtl/kowhai_lsu.sv"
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
      "+test=workload +rev=b",
      "+test=random +seed=1 +rev=b",
      "+test=random +seed=2 +rev=b",
      "+test=conflict,unaligned +rev=b",
      "+test=miss +rev=b",
      "+test=service +rev=b",
      "+test=replay +rev=b",
      "+test=copyback +rev=b",
      "+test=drain +rev=b",
      "+test=reset_core +rev=b",
      "+test=ring,reset_ring,ring_core_reset,ring_reset_pulse,ring_slow_clk +rev=b",
      "+test=revb +rev=b"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lsu_ref.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "build/revb/rtl/macros/fakeram_256x64.sv"},
    {"name": "fakeram_256x128", "model": "build/revb/rtl/macros/fakeram_256x128.sv"},
    {"name": "fakeregfile_128x64", "model": "build/revb/rtl/macros/fakeregfile_128x64.sv"},
    {"name": "fakeram7_64x256", "model": "build/revb/rtl/macros/fakeram7_64x256.sv"},
    {"name": "fakeregfile_32x46", "model": "build/revb/rtl/macros/fakeregfile_32x46.sv"},
    {"name": "lsu_bank", "design": "designs/lsu_bank_revb.json"}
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
