{
  "top": "fence_tracker",
  "files": [
    "rtl/ftr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/epoch_arbiter.sv",
    "rtl/epoch_completion.sv",
    "rtl/epoch_engine.sv",
    "rtl/epoch_flag_queue.sv",
    "rtl/fence_tracker.sv",
    "rtl/ftr_ahb_regs.sv",
    "rtl/ftr_arbiter.sv",
    "rtl/ftr_core_regs.sv",
    "rtl/ftr_errors.sv",
    "rtl/ftr_flag_order.sv",
    "rtl/ftr_go_path.sv",
    "rtl/ftr_handshake.sv",
    "rtl/ftr_iw_merge.sv",
    "rtl/ftr_register_file.sv",
    "rtl/ftr_response_merge.sv",
    "rtl/ftr_retire_merge.sv",
    "rtl/ftr_snoop_path.sv",
    "rtl/ftr_steer.sv",
    "rtl/line_slice.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/sampled_reset_sync.sv",
    "rtl/slice_conflict_buffer.sv",
    "rtl/slice_fifo.sv",
    "rtl/slice_go.sv",
    "rtl/slice_pending.sv",
    "rtl/slice_snoop.sv",
    "rtl/slice_snoop_queue.sv",
    "rtl/slice_write.sv",
    "rtl/slice_write_buffer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "fence_tracker_tb",
    "files": [
      "tb/fence_tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=7",
      "+test=workload +seed=20",
      "+test=latency",
      "+test=link",
      "+test=order_flags",
      "+test=ahb +hclk_ns=2.5 +hclk_phase_ns=0.9",
      "+test=errors",
      "+test=resets_handshakes +seed=3 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=1",
      "+test=random +seed=2 +hclk_ns=2.5 +hclk_phase_ns=0.2",
      "+test=slices_random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "line_slice",
    "epoch_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fence_tracker/config.mk",
    "sdc": [
      "flow/sdc/fence_tracker.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
