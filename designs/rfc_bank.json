{
  "top": "rfc_bank",
  "files": [
    "rtl/rfc_pkg.sv",
    "rtl/rfc_bank.sv",
    "rtl/rfc_bank_fetch.sv",
    "rtl/rfc_fill_buffer.sv",
    "rtl/rfc_decoder.sv",
    "rtl/rfc_encoder.sv",
    "rtl/rfc_encoder_candidate.sv",
    "rtl/rfc_packer.sv",
    "rtl/rfc_drain_buffer.sv",
    "rtl/rfc_bank_regs.sv",
    "rtl/rfc_ring_node.sv",
    "rtl/rfc_sram.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_sync.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nordend_rfc_tb",
    "files": [
      "rtl/nordend_rfc.sv",
      "rtl/rfc_reset_tree.sv",
      "rtl/rfc_reset_sync.sv",
      "rtl/rfc_band_stage.sv",
      "rtl/rfc_top_regs.sv",
      "rtl/rfc_fetch_hub.sv",
      "rtl/rfc_bank_arbiter.sv",
      "rtl/rfc_memory_hub.sv",
      "rtl/rfc_fill_engine.sv",
      "rtl/rfc_wb_crossbar.sv",
      "rtl/rfc_wb_skid.sv",
      "rtl/rfc_drain_merge.sv",
      "rtl/rfc_axi_writer.sv",
      "rtl/rfc_queue.sv",
      "rtl/rfc_axi_slice.sv",
      "rtl/rfc_round_robin.sv",
      "tb/rfc_tb_codec.sv",
      "tb/rfc_tb_axi_memory.sv",
      "tb/rfc_tb_ring_host.sv",
      "tb/nordend_rfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=band",
      "+test=writeback",
      "+test=axi",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=packer",
      "+test=partner_late"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rfc_bank.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/rfc_unit.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_encoded_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
