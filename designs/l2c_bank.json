{
  "top": "l2c_bank",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c_ecc_encode.sv",
    "rtl/l2c_ecc_decode.sv",
    "rtl/l2c_sram_data.sv",
    "rtl/l2c_sram_ecc.sv",
    "rtl/l2c_sram_tag.sv",
    "rtl/l2c_bank_queue.sv",
    "rtl/l2c_bank_plru.sv",
    "rtl/l2c_bank_pipeline.sv",
    "rtl/l2c_bank_miss.sv",
    "rtl/l2c_bank_registers.sv",
    "rtl/l2c_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2c_tb",
    "files": [
      "rtl/l2c_sram_buffer.sv",
      "rtl/l2c_reset.sv",
      "rtl/l2c_ingress.sv",
      "rtl/l2c_arbiter.sv",
      "rtl/l2c_crossbar.sv",
      "rtl/l2c_fill_egress.sv",
      "rtl/l2c_mem_request.sv",
      "rtl/l2c_writeback.sv",
      "rtl/l2c_refill.sv",
      "rtl/l2c_regs.sv",
      "rtl/l2c.sv",
      "tb/l2c_ref_pkg.sv",
      "tb/l2c_test_pkg.sv",
      "tb/l2c_fabric.sv",
      "tb/l2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=issue_order",
      "+test=stores",
      "+test=misses",
      "+test=errors",
      "+test=way_disable",
      "+test=writeback",
      "+test=registers",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l2c_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/l2c_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "A 16-Core RISC Microprocessor with Network Extensions"
    ]
  }
}
