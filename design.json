{
  "top": "rbd",
  "files": [
    "rtl/rbd_sync.v",
    "rtl/rbd_reset_sync.v",
    "rtl/rbd_clock_gate.v",
    "rtl/rbd_ingress_cdc.v",
    "rtl/rbd_fab_tracker.v",
    "rtl/rbd_request_cdc.v",
    "rtl/rbd_table_ram.v",
    "rtl/rbd_parser.v",
    "rtl/rbd_fetch_seq.v",
    "rtl/rbd_plane_fifo.v",
    "rtl/rbd_decoder.v",
    "rtl/rbd_tile_ram.v",
    "rtl/rbd_readout.v",
    "rtl/rbd_plane.v",
    "rtl/rbd_out_ctrl.v",
    "rtl/rbd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fab_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbd_tb",
    "files": [
      "tb/rbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +figures +vectors=tests/cases",
      "+case=rotations +phase_ns=1.7 +vectors=tests/cases",
      "+case=need_order +phase_ns=3.1 +vectors=tests/cases",
      "+case=pages +phase_ns=5.3 +gap_percent=3 +gap_max=2 +seed=11 +vectors=tests/cases",
      "+case=format +phase_ns=0.9 +gap_percent=10 +gap_max=4 +seed=5 +vectors=tests/cases",
      "+case=screener +phase_ns=2.5 +vectors=tests/cases",
      "+case=tables +phase_ns=6.6 +vectors=tests/cases",
      "+case=fab_reset +phase_ns=3.9 +gap_percent=5 +gap_max=3 +seed=7 +vectors=tests/cases",
      "+case=core_reset +phase_ns=7.0 +gap_percent=5 +gap_max=3 +seed=9 +vectors=tests/cases",
      "+case=resets +phase_ns=4.7 +vectors=tests/cases",
      "+case=dma_slow +phase_ns=1.2 +gap_percent=20 +gap_max=6 +seed=3 +vectors=tests/cases",
      "+case=conceal +phase_ns=2.2 +gap_percent=8 +gap_max=3 +seed=13 +vectors=tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rbd_func.sdc"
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
