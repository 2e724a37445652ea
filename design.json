{
  "top": "minehead_iwf",
  "files": [
    "rtl/minehead_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/buffer_flush.sv",
    "rtl/buffer_free_list.sv",
    "rtl/buffer_manager.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/egress_read.sv",
    "rtl/egress_unit.sv",
    "rtl/egress_write.sv",
    "rtl/label_table.sv",
    "rtl/minehead_iwf.sv",
    "rtl/packet_receiver.sv",
    "rtl/playout_ais_word.sv",
    "rtl/playout_context.sv",
    "rtl/playout_scheduler.sv",
    "rtl/playout_unit.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sequence_flow.sv",
    "rtl/sequence_unit.sv",
    "rtl/sram_context.sv",
    "rtl/sram_fifo.sv",
    "rtl/sram_payload.sv",
    "rtl/sram_window.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pkt",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_odu",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_pkt_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_odu_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "minehead_iwf_tb",
    "files": [
      "tb/minehead_model_pkg.sv",
      "tb/minehead_iwf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder",
      "+test=loss",
      "+test=pool",
      "+test=catchup",
      "+test=reset_alone",
      "+test=reset_all",
      "+test=apb",
      "+test=backpressure",
      "+test=malformed",
      "+test=mixed_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/minehead_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
