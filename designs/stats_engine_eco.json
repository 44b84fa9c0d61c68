{
  "top": "stats_engine",
  "files": [
    "build/eco/source/rtl/stats_pkg.sv",
    "build/eco/source/rtl/secded_pkg.sv",
    "build/eco/source/rtl/bank_arbiter.sv",
    "build/eco/source/rtl/bank_pipeline.sv",
    "build/eco/source/rtl/clear_sweep.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/core_regs.sv",
    "build/eco/source/rtl/counter_memory.sv",
    "build/eco/source/rtl/csr_block.sv",
    "build/eco/source/rtl/csr_core_side.sv",
    "build/eco/source/rtl/csr_irq_sync.sv",
    "build/eco/source/rtl/csr_reg_side.sv",
    "build/eco/source/rtl/epoch_control.sv",
    "build/eco/source/rtl/error_injection.sv",
    "build/eco/source/rtl/export_fifo.sv",
    "build/eco/source/rtl/export_merge.sv",
    "build/eco/source/rtl/export_output.sv",
    "build/eco/source/rtl/input_queue.sv",
    "build/eco/source/rtl/profile_access.sv",
    "build/eco/source/rtl/profile_lookup.sv",
    "build/eco/source/rtl/profile_sweep.sv",
    "build/eco/source/rtl/queue_credits.sv",
    "build/eco/source/rtl/record_packer.sv",
    "build/eco/source/rtl/reset_control.sv",
    "build/eco/source/rtl/saturating_add.sv",
    "build/eco/source/rtl/scanner.sv",
    "build/eco/source/rtl/secded_check_bits.sv",
    "build/eco/source/rtl/secded_decode.sv",
    "build/eco/source/rtl/secded_encode.sv",
    "build/eco/source/rtl/skid_buffer.sv",
    "build/eco/source/rtl/slice_command.sv",
    "build/eco/source/rtl/slice_input_register.sv",
    "build/eco/source/rtl/sram_1r1w_128x64.sv",
    "build/eco/source/rtl/sram_1rw_256x32.sv",
    "build/eco/source/rtl/stats_engine.sv",
    "build/eco/source/rtl/stats_slice.sv",
    "build/eco/source/rtl/sync_bit.sv",
    "build/eco/source/rtl/update_route.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stats_engine_tb",
    "files": [
      "build/eco/source/tb/stats_ref_pkg.sv",
      "build/eco/source/tb/stats_engine_tb.sv"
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/tb/stats_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "stats_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stats_engine/setup.tcl",
    "sdc": [
      "constraints/stats_engine_func.sdc",
      "constraints/stats_engine_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
