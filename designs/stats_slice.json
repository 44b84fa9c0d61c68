{
  "top": "stats_slice",
  "files": [
    "rtl/stats_pkg.sv",
    "rtl/secded_pkg.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_pipeline.sv",
    "rtl/clear_sweep.sv",
    "rtl/clock_gate.sv",
    "rtl/counter_memory.sv",
    "rtl/error_injection.sv",
    "rtl/input_queue.sv",
    "rtl/record_packer.sv",
    "rtl/saturating_add.sv",
    "rtl/scanner.sv",
    "rtl/secded_check_bits.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/slice_input_register.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/stats_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stats_engine_tb",
    "files": [
      "macros/fakeram7_256x32.v",
      "rtl/core_regs.sv",
      "rtl/csr_block.sv",
      "rtl/csr_core_side.sv",
      "rtl/csr_irq_sync.sv",
      "rtl/csr_reg_side.sv",
      "rtl/epoch_control.sv",
      "rtl/export_fifo.sv",
      "rtl/export_merge.sv",
      "rtl/export_output.sv",
      "rtl/profile_access.sv",
      "rtl/profile_lookup.sv",
      "rtl/profile_sweep.sv",
      "rtl/queue_credits.sv",
      "rtl/reset_control.sv",
      "rtl/skid_buffer.sv",
      "rtl/slice_command.sv",
      "rtl/sram_1rw_256x32.sv",
      "rtl/stats_engine.sv",
      "rtl/sync_bit.sv",
      "rtl/update_route.sv",
      "tb/stats_ref_pkg.sv",
      "tb/stats_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hammer",
      "+test=spacing",
      "+test=ecc",
      "+test=read_clear",
      "+test=saturate",
      "+test=export",
      "+test=profile",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=registers",
      "+test=random +seed=7"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/stats_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stats_slice/setup.tcl",
    "sdc": [
      "constraints/stats_slice_func.sdc",
      "constraints/stats_slice_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
