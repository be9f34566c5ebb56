{
  "top": "rbd",
  "files": [
    "build/rbd_lp/src/rtl/rbd_sync.v",
    "build/rbd_lp/src/rtl/rbd_reset_sync.v",
    "build/rbd_lp/src/rtl/rbd_clock_gate.v",
    "build/rbd_lp/src/rtl/rbd_ingress_cdc.v",
    "build/rbd_lp/src/rtl/rbd_fab_tracker.v",
    "build/rbd_lp/src/rtl/rbd_request_cdc.v",
    "build/rbd_lp/src/rtl/rbd_table_ram.v",
    "build/rbd_lp/src/rtl/rbd_parser.v",
    "build/rbd_lp/src/rtl/rbd_fetch_seq.v",
    "build/rbd_lp/src/rtl/rbd_plane_fifo.v",
    "build/rbd_lp/src/rtl/rbd_decoder.v",
    "build/rbd_lp/src/rtl/rbd_tile_ram.v",
    "build/rbd_lp/src/rtl/rbd_readout.v",
    "build/rbd_lp/src/rtl/rbd_plane.v",
    "build/rbd_lp/src/rtl/rbd_out_ctrl.v",
    "build/rbd_lp/src/rtl/rbd.v"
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
      "build/rbd_lp/src/tb/rbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rbd_lp/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +figures +vectors=build/rbd_lp/src/tests/cases",
      "+case=rotations +phase_ns=1.7 +vectors=build/rbd_lp/src/tests/cases",
      "+case=need_order +phase_ns=3.1 +vectors=build/rbd_lp/src/tests/cases",
      "+case=pages +phase_ns=5.3 +gap_percent=3 +gap_max=2 +seed=11 +vectors=build/rbd_lp/src/tests/cases",
      "+case=format +phase_ns=0.9 +gap_percent=10 +gap_max=4 +seed=5 +vectors=build/rbd_lp/src/tests/cases",
      "+case=screener +phase_ns=2.5 +vectors=build/rbd_lp/src/tests/cases",
      "+case=tables +phase_ns=6.6 +vectors=build/rbd_lp/src/tests/cases",
      "+case=fab_reset +phase_ns=3.9 +gap_percent=5 +gap_max=3 +seed=7 +vectors=build/rbd_lp/src/tests/cases",
      "+case=core_reset +phase_ns=7.0 +gap_percent=5 +gap_max=3 +seed=9 +vectors=build/rbd_lp/src/tests/cases",
      "+case=resets +phase_ns=4.7 +vectors=build/rbd_lp/src/tests/cases",
      "+case=dma_slow +phase_ns=1.2 +gap_percent=20 +gap_max=6 +seed=3 +vectors=build/rbd_lp/src/tests/cases",
      "+case=conceal +phase_ns=2.2 +gap_percent=8 +gap_max=3 +seed=13 +vectors=build/rbd_lp/src/tests/cases"
    ]
  },
  "spec": "build/rbd_lp/src/doc/interface.rst",
  "model": "build/rbd_lp/src/model/rbd_model.py",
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
