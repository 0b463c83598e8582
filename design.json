{
  "top": "toroa_dtl",
  "files": [
    "rtl/dtl_sync.sv",
    "rtl/dtl_icg.sv",
    "rtl/dtl_clkmux.sv",
    "rtl/dtl_rst_sync.sv",
    "rtl/dtl_coremux.sv",
    "rtl/dtl_clkgen.sv",
    "rtl/dtl_event_send.sv",
    "rtl/dtl_gray_pointer.sv",
    "rtl/dtl_gray_decode.sv",
    "rtl/dtl_fifo_ram.sv",
    "rtl/dtl_bank_ram.sv",
    "rtl/dtl_fetch_pages.sv",
    "rtl/dtl_fetch_headers.sv",
    "rtl/dtl_fetch_tiles.sv",
    "rtl/dtl_fetch_kinds.sv",
    "rtl/dtl_fetch.sv",
    "rtl/dtl_rdfifo.sv",
    "rtl/dtl_descfifo.sv",
    "rtl/dtl_decode_pixel.sv",
    "rtl/dtl_decode.sv",
    "rtl/dtl_gather.sv",
    "rtl/dtl_banks.sv",
    "rtl/dtl_scanout.sv",
    "rtl/dtl_pixfifo.sv",
    "rtl/dtl_regs.sv",
    "rtl/dtl_flush.sv",
    "rtl/dtl_passthru.sv",
    "rtl/toroa_dtl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "fab_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "core_a_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "core_b_clk", "period_ns": 1.7778, "target_ns": 1.7778},
    {"port": "pix_clk", "period_ns": 2.7778, "target_ns": 2.7778},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false},
    {"port": "pix_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "toroa_dtl_tb",
    "timescale": "1ns/1ps",
    "files": [
      "tb/tb_fabric.sv",
      "tb/tb_axil_master.sv",
      "tb/tb_pixel_checker.sv",
      "tb/tb_passthru_checker.sv",
      "tb/toroa_dtl_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fourbeat",
      "+test=orient",
      "+test=flip",
      "+test=stall",
      "+test=modeswitch",
      "+test=resets",
      "+test=regs",
      "+test=widefull"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtl_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_decoder_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
