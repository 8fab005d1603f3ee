{
  "top": "lal_top",
  "files": [
    "rtl/common/lal_pkg.sv",
    "rtl/common/lal_sync.sv",
    "rtl/common/lal_reset_sync.sv",
    "rtl/common/lal_clock_gate.sv",
    "rtl/lane/lal_block_decoder.sv",
    "rtl/lane/lal_block_lock.sv",
    "rtl/lane/lal_byte_packer.sv",
    "rtl/lane/lal_comma_align.sv",
    "rtl/lane/lal_decoder_8b10b.sv",
    "rtl/lane/lal_descrambler.sv",
    "rtl/lane/lal_error_counter.sv",
    "rtl/lane/lal_front_end.sv",
    "rtl/lane/lal_gearbox.sv",
    "rtl/lane/lal_lane.sv",
    "rtl/lane/lal_lane_buffer.sv",
    "rtl/lane/lal_lane_control.sv",
    "rtl/lane/lal_read_port.sv",
    "rtl/lane/lal_set_detector.sv",
    "rtl/lane/lal_sram_256x16.sv",
    "rtl/lane/lal_sram_256x32.sv",
    "rtl/lane/lal_symbol_decoder.sv",
    "rtl/lane/lal_writer.sv",
    "rtl/top/lal_deskew.sv",
    "rtl/top/lal_merge.sv",
    "rtl/top/lal_output.sv",
    "rtl/top/lal_reader.sv",
    "rtl/top/lal_regs.sv",
    "rtl/top/lal_regs_core.sv",
    "rtl/top/lal_regs_counter.sv",
    "rtl/top/lal_regs_gray_step.sv",
    "rtl/top/lal_rotator.sv",
    "rtl/top/lal_sequencer.sv",
    "rtl/top/lal_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "rxclk0",
      "period_ns": 7.758,
      "target_ns": 7.758
    },
    {
      "port": "rxclk1",
      "period_ns": 7.758,
      "target_ns": 7.758
    },
    {
      "port": "rxclk2",
      "period_ns": 7.758,
      "target_ns": 7.758
    },
    {
      "port": "rxclk3",
      "period_ns": 7.758,
      "target_ns": 7.758
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lal_tb",
    "files": [
      "tb/lal_line.sv",
      "tb/lal_model.sv",
      "tb/lal_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=restart,busreset",
      "+test=resets,irqreset",
      "+test=codings,startclean",
      "+test=backpressure,pacing",
      "+test=errors,lostlock",
      "+test=registers",
      "+test=rotator,sinkdrop",
      "+test=framing",
      "+test=rejoin",
      "+test=join",
      "+test=backlog,linerate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lal_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "lal_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lal_top/config.mk",
    "sdc": [
      "constraints/lal_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
