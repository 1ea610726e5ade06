{
  "top": "herse_top",
  "files": [
    "rtl/herse_pkg.sv",
    "rtl/herse_act_broadcast.sv",
    "rtl/herse_act_column.sv",
    "rtl/herse_act_refill.sv",
    "rtl/herse_async_fifo.sv",
    "rtl/herse_axi_master.sv",
    "rtl/herse_batch_former.sv",
    "rtl/herse_bist_march.sv",
    "rtl/herse_clock_gate.sv",
    "rtl/herse_feat_decoder.sv",
    "rtl/herse_gate_unit.sv",
    "rtl/herse_mac_array.sv",
    "rtl/herse_mac_lane.sv",
    "rtl/herse_noc_bridge.sv",
    "rtl/herse_pass_sequencer.sv",
    "rtl/herse_reset_sync.sv",
    "rtl/herse_result_stream.sv",
    "rtl/herse_slice.sv",
    "rtl/herse_slice_bist.sv",
    "rtl/herse_slice_ctrl.sv",
    "rtl/herse_sram_256x128.sv",
    "rtl/herse_sram_256x256.sv",
    "rtl/herse_sram_256x64.sv",
    "rtl/herse_state_access.sv",
    "rtl/herse_state_mover.sv",
    "rtl/herse_state_port.sv",
    "rtl/herse_stream_table.sv",
    "rtl/herse_sync2.sv",
    "rtl/herse_tile_fetch.sv",
    "rtl/herse_tile_loader.sv",
    "rtl/herse_top.sv",
    "rtl/herse_top_bist.sv",
    "rtl/herse_weight_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_noc",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "herse_top_tb",
    "files": [
      "tb/herse_top_tb_pkg.sv",
      "tb/herse_axi_mem.sv",
      "tb/herse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/expected_h.hex",
      "tests/cases/expected_c.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=reset_core",
      "+test=reset_noc",
      "+test=bist",
      "+test=queue",
      "+test=refusal_behind_frame",
      "+test=next_utterance",
      "+test=failed_resume",
      "+test=park_resume",
      "+test=held_framing",
      "+test=park_fill_sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/herse_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "herse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/herse_top/config.mk",
    "sdc": [
      "flow/herse_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "timestep_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
