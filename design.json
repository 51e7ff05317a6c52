{
  "top": "bsync",
  "files": [
    "rtl/bsync_sync2.sv",
    "rtl/bsync_peer_reset_sync.sv",
    "rtl/bsync_rst_sync.sv",
    "rtl/bsync_icg.sv",
    "rtl/bsync_clk_mux.sv",
    "rtl/bsync_clk_div2.sv",
    "rtl/bsync_sram_256x32.sv",
    "rtl/bsync_sram_512x32.sv",
    "rtl/bsync_cdc_fifo.sv",
    "rtl/bsync_ahb.sv",
    "rtl/bsync_regs.sv",
    "rtl/bsync_seq_table.sv",
    "rtl/bsync_sched.sv",
    "rtl/bsync_phase_engine.sv",
    "rtl/bsync_sincos.sv",
    "rtl/bsync_rotator.sv",
    "rtl/bsync_gearbox.sv",
    "rtl/bsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsync_tb",
    "files": [
      "tb/bsync_tb_pkg.sv",
      "tb/bsync_tb_ahb.sv",
      "tb/bsync_tb_west.sv",
      "tb/bsync_tb_east.sv",
      "tb/bsync_tb_score.sv",
      "tb/bsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1fs",
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=sequence +seed=1",
      "+test=long_burst +seed=13",
      "+test=lines +seed=2",
      "+test=ahb +seed=3",
      "+test=ahb,bus_reset +seed=5",
      "+test=core_reset +seed=4",
      "+test=reset_length +seed=6",
      "+test=test_mode +seed=7",
      "+test=vectors",
      "+test=lines,restart +seed=11 +hclk_ns=16.666666",
      "+test=reset_length,restart +seed=12 +hclk_ns=16.666666"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bsync_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/bsync_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 14
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
