{
  "top": "stats_engine",
  "files": [
    "build/lp/source/rtl/stats_pkg.sv",
    "build/lp/source/rtl/secded_pkg.sv",
    "build/lp/source/rtl/bank_arbiter.sv",
    "build/lp/source/rtl/bank_pipeline.sv",
    "build/lp/source/rtl/clear_sweep.sv",
    "build/lp/source/rtl/clock_gate.sv",
    "build/lp/source/rtl/core_regs.sv",
    "build/lp/source/rtl/counter_memory.sv",
    "build/lp/source/rtl/csr_block.sv",
    "build/lp/source/rtl/csr_core_side.sv",
    "build/lp/source/rtl/csr_irq_sync.sv",
    "build/lp/source/rtl/csr_reg_side.sv",
    "build/lp/source/rtl/epoch_control.sv",
    "build/lp/source/rtl/error_injection.sv",
    "build/lp/source/rtl/export_fifo.sv",
    "build/lp/source/rtl/export_merge.sv",
    "build/lp/source/rtl/export_output.sv",
    "build/lp/source/rtl/input_queue.sv",
    "build/lp/source/rtl/profile_access.sv",
    "build/lp/source/rtl/profile_lookup.sv",
    "build/lp/source/rtl/profile_sweep.sv",
    "build/lp/source/rtl/queue_credits.sv",
    "build/lp/source/rtl/record_packer.sv",
    "build/lp/source/rtl/reset_control.sv",
    "build/lp/source/rtl/saturating_add.sv",
    "build/lp/source/rtl/scanner.sv",
    "build/lp/source/rtl/secded_check_bits.sv",
    "build/lp/source/rtl/secded_decode.sv",
    "build/lp/source/rtl/secded_encode.sv",
    "build/lp/source/rtl/skid_buffer.sv",
    "build/lp/source/rtl/slice_command.sv",
    "build/lp/source/rtl/slice_input_register.sv",
    "build/lp/source/rtl/sram_1r1w_128x64.sv",
    "build/lp/source/rtl/sram_1rw_256x32.sv",
    "build/lp/source/rtl/stats_engine.sv",
    "build/lp/source/rtl/stats_slice.sv",
    "build/lp/source/rtl/sync_bit.sv",
    "build/lp/source/rtl/update_route.sv"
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
      "build/lp/source/tb/stats_ref_pkg.sv",
      "build/lp/source/tb/stats_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hammer",
      "+test=spacing",
      "+test=ecc+inject_slices+inject_rearm+inject_unwritten+inject_resets+inject_same_counter+inject_reg_reset",
      "+test=read_clear",
      "+test=saturate",
      "+test=export+swap_edge",
      "+test=profile+macro_gates",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=registers+release_procedure",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lp/source/tb/stats_ref_pkg.sv",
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
