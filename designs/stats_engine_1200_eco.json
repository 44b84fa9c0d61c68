{
  "top": "stats_engine",
  "files": [
    "build/eco21/source/rtl/stats_pkg.sv",
    "build/eco21/source/rtl/secded_pkg.sv",
    "build/eco21/source/rtl/bank_arbiter.sv",
    "build/eco21/source/rtl/bank_pipeline.sv",
    "build/eco21/source/rtl/clear_sweep.sv",
    "build/eco21/source/rtl/clock_gate.sv",
    "build/eco21/source/rtl/core_regs.sv",
    "build/eco21/source/rtl/counter_memory.sv",
    "build/eco21/source/rtl/csr_block.sv",
    "build/eco21/source/rtl/csr_core_side.sv",
    "build/eco21/source/rtl/csr_irq_sync.sv",
    "build/eco21/source/rtl/csr_reg_side.sv",
    "build/eco21/source/rtl/epoch_control.sv",
    "build/eco21/source/rtl/error_injection.sv",
    "build/eco21/source/rtl/export_fifo.sv",
    "build/eco21/source/rtl/export_merge.sv",
    "build/eco21/source/rtl/export_output.sv",
    "build/eco21/source/rtl/input_queue.sv",
    "build/eco21/source/rtl/profile_access.sv",
    "build/eco21/source/rtl/profile_lookup.sv",
    "build/eco21/source/rtl/profile_sweep.sv",
    "build/eco21/source/rtl/queue_credits.sv",
    "build/eco21/source/rtl/record_packer.sv",
    "build/eco21/source/rtl/reset_control.sv",
    "build/eco21/source/rtl/saturating_add.sv",
    "build/eco21/source/rtl/scanner.sv",
    "build/eco21/source/rtl/secded_check_bits.sv",
    "build/eco21/source/rtl/secded_decode.sv",
    "build/eco21/source/rtl/secded_encode.sv",
    "build/eco21/source/rtl/skid_buffer.sv",
    "build/eco21/source/rtl/slice_command.sv",
    "build/eco21/source/rtl/slice_input_register.sv",
    "build/eco21/source/rtl/sram_1r1w_128x64.sv",
    "build/eco21/source/rtl/sram_1rw_256x32.sv",
    "build/eco21/source/rtl/stats_engine.sv",
    "build/eco21/source/rtl/stats_slice.sv",
    "build/eco21/source/rtl/sync_bit.sv",
    "build/eco21/source/rtl/update_route.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/eco21/source/tb/stats_ref_pkg.sv",
      "build/eco21/source/tb/stats_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hammer",
      "+test=spacing",
      "+test=ecc+inject_slices+inject_rearm+inject_unwritten+inject_resets",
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
  "model": "build/eco21/source/tb/stats_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "stats_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lib/grade.tcl",
    "sdc": [
      "constraints/stats_engine_1200_func.sdc",
      "constraints/stats_engine_1200_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
