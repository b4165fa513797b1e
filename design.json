{
  "top": "seg_cluster",
  "files": [
    "rtl/seg_addr_map.sv",
    "rtl/seg_cell_buffer.sv",
    "rtl/seg_cfg_regs.sv",
    "rtl/seg_clock_gate.sv",
    "rtl/seg_cpl_engine.sv",
    "rtl/seg_descriptor_queue.sv",
    "rtl/seg_hdr_decode.sv",
    "rtl/seg_header_table.sv",
    "rtl/seg_idle_ctrl.sv",
    "rtl/seg_idle_timer.sv",
    "rtl/seg_ingress.sv",
    "rtl/seg_issue.sv",
    "rtl/seg_order_queues.sv",
    "rtl/seg_port.sv",
    "rtl/seg_realigner.sv",
    "rtl/seg_reset_sync.sv",
    "rtl/seg_residue_buffer.sv",
    "rtl/seg_rx_stage.sv",
    "rtl/seg_segmenter.sv",
    "rtl/seg_sram_cell.sv",
    "rtl/seg_sram_context.sv",
    "rtl/seg_sram_residue.sv",
    "rtl/seg_sync.sv",
    "rtl/seg_tag_port.sv",
    "rtl/seg_cluster.sv",
    "rtl/seg_cfg_decode.sv",
    "rtl/seg_plane_credit.sv",
    "rtl/seg_xbar_match.sv",
    "rtl/seg_xbar_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "aux_clk",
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
      "port": "aux_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seg_cluster_tb",
    "timescale": "1ns/1ps",
    "files": [
      "tb/seg_tb_pkg.sv",
      "tb/seg_tb_port.sv",
      "tb/seg_tb_plane.sv",
      "tb/seg_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cell_rate",
      "+test=completion +seed=3",
      "+test=tag_stress",
      "+test=config",
      "+test=errors +seed=5",
      "+test=reset +seed=2",
      "+test=idle",
      "+test=ordering +seed=4",
      "+test=long",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/seg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "seg_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/seg_cluster.tcl",
    "sdc": [
      "constraints/seg_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
