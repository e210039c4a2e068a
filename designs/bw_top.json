{
  "top": "bw_top",
  "files": [
    "rtl/bw_pkg.sv",
    "rtl/bw_sync.sv",
    "rtl/bw_reset_sync.sv",
    "rtl/bw_reset_pipe.sv",
    "rtl/bw_clock_gate.sv",
    "rtl/bw_clock_mux.sv",
    "rtl/bw_sram_256x128.sv",
    "rtl/bw_sram_256x32.sv",
    "rtl/bw_fifo_ram_64x64.sv",
    "rtl/bw_fft_butterfly.sv",
    "rtl/bw_fft_product.sv",
    "rtl/bw_fft_adder.sv",
    "rtl/bw_fft_engine.sv",
    "rtl/bw_buffer_ctrl.sv",
    "rtl/bw_fill_port.sv",
    "rtl/bw_output.sv",
    "rtl/bw_sample_fifo.sv",
    "rtl/bw_channel.sv",
    "rtl/bw_ingress_fifo.sv",
    "rtl/bw_section_parser.sv",
    "rtl/bw_unpacker.sv",
    "rtl/bw_reorder.sv",
    "rtl/bw_regs.sv",
    "rtl/bw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fh_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "smp_clk0",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "smp_clk1",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "smp_clk2",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "smp_clk3",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bw_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/bw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=rotation",
      "+test=finding7",
      "+test=finding10",
      "+test=reload",
      "+test=timer",
      "+test=unaligned",
      "+test=registers",
      "+test=gain_update",
      "+test=load_underflow",
      "+test=late_symbol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "bw_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bw_top/config.mk",
    "sdc": [
      "flow/bw_top/bw_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
