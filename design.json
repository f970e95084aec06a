{
  "top": "iwe",
  "files": [
    "rtl/iwe_pkg.sv",
    "rtl/iwe.sv",
    "rtl/iwe_apb_bridge.sv",
    "rtl/iwe_byte_aligner.sv",
    "rtl/iwe_clock_gate.sv",
    "rtl/iwe_carry_step.sv",
    "rtl/iwe_cmd_intake.sv",
    "rtl/iwe_host_tracker.sv",
    "rtl/iwe_key_check.sv",
    "rtl/iwe_offset_compare.sv",
    "rtl/iwe_offset_subtract.sv",
    "rtl/iwe_pdu_builder.sv",
    "rtl/iwe_ram_1rw.sv",
    "rtl/iwe_ram_2p.sv",
    "rtl/iwe_read_responder.sv",
    "rtl/iwe_read_responder_arbiter.sv",
    "rtl/iwe_read_responder_head.sv",
    "rtl/iwe_read_responder_prefix.sv",
    "rtl/iwe_regs.sv",
    "rtl/iwe_reset_sync.sv",
    "rtl/iwe_seg_walker.sv",
    "rtl/iwe_skid_buffer.sv",
    "rtl/iwe_sync.sv",
    "rtl/iwe_tx_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iwe_tb",
    "files": [
      "macros/fakeram_256x128.sv",
      "macros/fakeram_256x64.sv",
      "macros/fakeregfile_128x64.sv",
      "macros/fakeregfile_64x64.sv",
      "tb/iwe_tb_pkg.sv",
      "tb/iwe_tb.sv",
      "tb/iwe_tb_apb.sv",
      "tb/iwe_tb_host.sv",
      "tb/iwe_tb_scoreboard.sv",
      "tb/iwe_tb_transport.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=read_hazards,forwarding",
      "+test=errors,zero_length_order,zero_length_keys,zero_length_wrong_qp,zero_length_limits",
      "+test=pdus,large_segments",
      "+test=core_reset,reset_after_release",
      "+test=apb_reset",
      "+test=resets",
      "+test=backpressure",
      "+test=registers",
      "+test=random,zero_length_traffic +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/iwe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
