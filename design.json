{
  "top": "ipp",
  "files": [
    "rtl/ipp_sync.v",
    "rtl/ipp_clock_gate.v",
    "rtl/ipp_sram_512x64.v",
    "rtl/ipp_sram_256x16.v",
    "rtl/ipp_clock_reset.v",
    "rtl/ipp_reset_stage.v",
    "rtl/ipp_lane_rx.v",
    "rtl/ipp_cell_delineate.v",
    "rtl/ipp_ingress_fifo.v",
    "rtl/ipp_lookup.v",
    "rtl/ipp_cell_store.v",
    "rtl/ipp_queue_manager.v",
    "rtl/ipp_multicast.v",
    "rtl/ipp_fabric_tx.v",
    "rtl/ipp_axi_regs.v",
    "rtl/ipp_mbist.v",
    "rtl/ipp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.5734, "target_ns": 8.5734},
    {"port": "line_clk", "period_ns": 12.8601, "target_ns": 12.8601},
    {"port": "aclk", "period_ns": 17.1468, "target_ns": 17.1468}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "line_rst_n", "active": "low", "sync": false},
    {"port": "aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ipp_tb",
    "files": ["tb/ipp_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rx_rate",
      "+test=tx_rate",
      "+test=workload",
      "+test=shift",
      "+test=delineation",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=mbist",
      "+test=multicast_change",
      "+test=fabric",
      "+test=axi",
      "+test=stalled_cell"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ipp_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
