{
  "top": "scfr_part",
  "files": [
    "rtl/common/scfr_clock_gate.sv",
    "rtl/common/scfr_rf128x64.sv",
    "rtl/part/scfr_anchor_search.sv",
    "rtl/part/scfr_carried_field.sv",
    "rtl/part/scfr_common_gain.sv",
    "rtl/part/scfr_complex_multiply.sv",
    "rtl/part/scfr_fir.sv",
    "rtl/part/scfr_input_buffer.sv",
    "rtl/part/scfr_lookahead.sv",
    "rtl/part/scfr_output_stage.sv",
    "rtl/part/scfr_part.sv",
    "rtl/part/scfr_part_datapath.sv",
    "rtl/part/scfr_ratio.sv",
    "rtl/part/scfr_read_control.sv",
    "rtl/part/scfr_reciprocal.sv",
    "rtl/part/scfr_saturate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scfr_tb",
    "files": [
      "rtl/top/scfr_collector.sv",
      "rtl/top/scfr_collector_output.sv",
      "rtl/top/scfr_config.sv",
      "rtl/top/scfr_counters.sv",
      "rtl/top/scfr_distributor.sv",
      "rtl/top/scfr_lane_writer.sv",
      "rtl/top/scfr_passthrough.sv",
      "rtl/top/scfr_read_sequencer.sv",
      "rtl/top/scfr_reset_sync.sv",
      "rtl/top/scfr_rotation.sv",
      "rtl/top/scfr_select_chain.sv",
      "rtl/top/scfr_top.sv",
      "rtl/top/scfr_write_control.sv",
      "tests/tb/scfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rx_resets",
      "+test=cfg_reset",
      "+test=tx_reset",
      "+test=pauses",
      "+test=drop_turn",
      "+test=commit",
      "+test=errors",
      "+test=anchors",
      "+test=extremes",
      "+test=dispersion",
      "+test=halfrate"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/scfr_model/partition.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scfr_part.func.sdc"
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
