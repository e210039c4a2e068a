{
  "top": "bw_channel",
  "files": [
    "rtl/bw_pkg.sv",
    "rtl/bw_sync.sv",
    "rtl/bw_clock_gate.sv",
    "rtl/bw_fft_butterfly.sv",
    "rtl/bw_fft_product.sv",
    "rtl/bw_fft_adder.sv",
    "rtl/bw_fft_engine.sv",
    "rtl/bw_buffer_ctrl.sv",
    "rtl/bw_fill_port.sv",
    "rtl/bw_output.sv",
    "rtl/bw_sample_fifo.sv",
    "rtl/bw_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "smp_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bw_tb",
    "files": [
      "rtl/bw_reset_sync.sv",
      "rtl/bw_reset_pipe.sv",
      "rtl/bw_clock_mux.sv",
      "rtl/bw_sram_256x128.sv",
      "rtl/bw_sram_256x32.sv",
      "rtl/bw_fifo_ram_64x64.sv",
      "rtl/bw_ingress_fifo.sv",
      "rtl/bw_section_parser.sv",
      "rtl/bw_unpacker.sv",
      "rtl/bw_reorder.sv",
      "rtl/bw_regs.sv",
      "rtl/bw_top.sv",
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
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=rotation",
      "+test=finding7",
      "+test=finding10",
      "+test=reload",
      "+test=timer",
      "+test=unaligned",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bw_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bw_channel/config.mk",
    "sdc": [
      "flow/bw_channel/bw_channel.func.sdc"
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
