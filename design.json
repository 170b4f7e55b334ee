{
  "top": "gunnera_sas",
  "files": [
    "rtl/gunnera_pkg.sv",
    "rtl/arrival_list.sv",
    "rtl/bm_write_arb.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_gen.sv",
    "rtl/cmd_intake.sv",
    "rtl/crc32_dword.sv",
    "rtl/find_first.sv",
    "rtl/ftl_port.sv",
    "rtl/gunnera_sas.sv",
    "rtl/hazard_check.sv",
    "rtl/link_engine.sv",
    "rtl/nexus_purge.sv",
    "rtl/nexus_table.sv",
    "rtl/pt_stage.sv",
    "rtl/reg_block.sv",
    "rtl/reject_queue.sv",
    "rtl/resp_router.sv",
    "rtl/rst_sync.sv",
    "rtl/rx_buffer.sv",
    "rtl/rx_dispatch.sv",
    "rtl/scrambler_dword.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/tag_decoder.sv",
    "rtl/tag_record.sv",
    "rtl/tag_state.sv",
    "rtl/tx_buffer.sv",
    "rtl/tx_frame_builder.sv",
    "rtl/xfer_wait_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cmd_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gunnera_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/gunnera_ref.sv",
      "tb/gunnera_partner.sv",
      "tb/gunnera_host_models.sv",
      "tb/gunnera_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_link +case=open_collision,late_ack",
      "+test=reset_cmd +case=tag_release,purge_cut_by_reset,completion_before_walk,cmd_reset_then_task",
      "+test=reset_reg +case=abort_done_at_reset,aborted_read_data,data_after_task,open_after_task",
      "+test=purge +case=data_frame_break,abort_into_held_slot",
      "+test=overlap",
      "+test=crc_error +case=short_task,xfer_rdy_after_task",
      "+test=tags",
      "+test=read_stall +case=read_response_order,data_at_slot_release",
      "+test=credit_hold +case=response_park_hold",
      "+test=crossing",
      "+test=registers +case=break_answer,short_command"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/gunnera_ref.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gunnera_sas_func.sdc",
      "constraints/gunnera_sas_shift.sdc"
    ]
  },
  "goal": {
    "figure": "stall_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}