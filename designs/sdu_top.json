{
  "top": "sdu_top",
  "files": [
    "rtl/sdu_pkg.sv",
    "rtl/sdu_sync.sv",
    "rtl/sdu_clock_gate.sv",
    "rtl/sdu_sram_64x64.sv",
    "rtl/sdu_apb_registers.sv",
    "rtl/sdu_apb_slave.sv",
    "rtl/sdu_slice_bank_write.sv",
    "rtl/sdu_slice_input_fifo.sv",
    "rtl/sdu_slice_line_data.sv",
    "rtl/sdu_slice_line_table.sv",
    "rtl/sdu_slice_store_queue.sv",
    "rtl/sdu_slice.sv",
    "rtl/sdu_top_slot_bank.sv",
    "rtl/sdu_top_commit.sv",
    "rtl/sdu_top_epoch.sv",
    "rtl/sdu_top_reset.sv",
    "rtl/sdu_top_steer.sv",
    "rtl/sdu_tracker_allocate.sv",
    "rtl/sdu_tracker_bank.sv",
    "rtl/sdu_tracker_epochs.sv",
    "rtl/sdu_tracker_port.sv",
    "rtl/sdu_tracker_send.sv",
    "rtl/sdu_tracker.sv",
    "rtl/sdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdu_tb",
    "files": [
      "tb/sdu_tb_log.sv",
      "tb/sdu_tb_random.sv",
      "tb/sdu_tb_directory.sv",
      "tb/sdu_tb_reference.sv",
      "tb/sdu_tb_core.sv",
      "tb/sdu_tb_l2.sv",
      "tb/sdu_tb_bank.sv",
      "tb/sdu_tb_apb.sv",
      "tb/sdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=new_line",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=errors",
      "+test=resets",
      "+test=hazards",
      "+test=model",
      "+test=l2_order",
      "+test=full_l1d"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.sv",
      "lef": "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef",
      "lib": "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
    },
    {
      "name": "sdu_slice"
    },
    {
      "name": "sdu_tracker"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sdu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commit_stores_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
