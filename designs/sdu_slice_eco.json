{
  "top": "sdu_slice",
  "files": [
    "build/eco/src/rtl/sdu_pkg.sv",
    "build/eco/src/rtl/sdu_clock_gate.sv",
    "build/eco/src/rtl/sdu_sram_64x64.sv",
    "build/eco/src/rtl/sdu_slice_bank_write.sv",
    "build/eco/src/rtl/sdu_slice_input_fifo.sv",
    "build/eco/src/rtl/sdu_slice_line_data.sv",
    "build/eco/src/rtl/sdu_slice_line_table.sv",
    "build/eco/src/rtl/sdu_slice_store_queue.sv",
    "build/eco/src/rtl/sdu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sdu_tb",
    "files": [
      "build/eco/src/rtl/sdu_sync.sv",
      "build/eco/src/rtl/sdu_apb_registers.sv",
      "build/eco/src/rtl/sdu_apb_slave.sv",
      "build/eco/src/rtl/sdu_top_slot_bank.sv",
      "build/eco/src/rtl/sdu_top_commit.sv",
      "build/eco/src/rtl/sdu_top_epoch.sv",
      "build/eco/src/rtl/sdu_top_reset.sv",
      "build/eco/src/rtl/sdu_top_steer.sv",
      "build/eco/src/rtl/sdu_tracker_allocate.sv",
      "build/eco/src/rtl/sdu_tracker_bank.sv",
      "build/eco/src/rtl/sdu_tracker_epochs.sv",
      "build/eco/src/rtl/sdu_tracker_port.sv",
      "build/eco/src/rtl/sdu_tracker_send.sv",
      "build/eco/src/rtl/sdu_tracker.sv",
      "build/eco/src/rtl/sdu_top.sv",
      "build/eco/src/tb/sdu_tb_log.sv",
      "build/eco/src/tb/sdu_tb_random.sv",
      "build/eco/src/tb/sdu_tb_directory.sv",
      "build/eco/src/tb/sdu_tb_reference.sv",
      "build/eco/src/tb/sdu_tb_core.sv",
      "build/eco/src/tb/sdu_tb_l2.sv",
      "build/eco/src/tb/sdu_tb_bank.sv",
      "build/eco/src/tb/sdu_tb_apb.sv",
      "build/eco/src/tb/sdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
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
      "+test=l2_order"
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sdu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
