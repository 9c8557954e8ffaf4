{
  "top": "serang_acq",
  "files": [
    "rtl/serang_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/axi_slave.sv",
    "rtl/capture.sv",
    "rtl/capture_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/corr_bank.sv",
    "rtl/corr_divider.sv",
    "rtl/corr_lag.sv",
    "rtl/corr_peak.sv",
    "rtl/corr_reference.sv",
    "rtl/derotator.sv",
    "rtl/fb_bank.sv",
    "rtl/fb_detector.sv",
    "rtl/fn_port.sv",
    "rtl/handoff_port.sv",
    "rtl/load_bank.sv",
    "rtl/nbr_arbiter.sv",
    "rtl/read_scheduler.sv",
    "rtl/record_builder.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/soft_port.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/timebase.sv",
    "rtl/trellis.sv",
    "rtl/trellis_acs.sv",
    "rtl/trellis_bank.sv",
    "rtl/trellis_mf.sv",
    "rtl/trellis_traceback.sv",
    "rtl/serang_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "axi_clk",
      "period_ns": 25.64,
      "target_ns": 25.64
    },
    {
      "port": "sample_clk",
      "period_ns": 76.92,
      "target_ns": 76.92
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low"
    },
    {
      "port": "sample_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "serang_acq_tb",
    "files": [
      "tb/serang_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/boundary/expect.hex",
      "tests/cases/boundary/samples.hex",
      "tests/cases/early_fb/expect.hex",
      "tests/cases/early_fb/samples.hex",
      "tests/cases/late_fb/expect.hex",
      "tests/cases/late_fb/samples.hex",
      "tests/cases/nofb/expect.hex",
      "tests/cases/nofb/samples.hex",
      "tests/cases/rounding/expect.hex",
      "tests/cases/rounding/samples.hex",
      "tests/cases/tail_fb/expect.hex",
      "tests/cases/tail_fb/samples.hex",
      "tests/cases/tsc/expect.hex",
      "tests/cases/tsc/samples.hex",
      "tests/cases/workload/expect.hex",
      "tests/cases/workload/samples.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=late_fb",
      "+test=timeout",
      "+test=endings",
      "+test=streams",
      "+test=commands",
      "+test=table",
      "+test=events",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/serang_acq.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 45.002",
      "3GPP TS 45.003",
      "3GPP TS 45.004"
    ]
  }
}
