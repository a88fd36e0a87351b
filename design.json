{
  "top": "prattle_sbd",
  "files": [
    "rtl/sbd_pkg.sv",
    "rtl/prattle_sbd.sv",
    "rtl/sbd_bit_recovery.sv",
    "rtl/sbd_canfd_bit.sv",
    "rtl/sbd_canfd_events.sv",
    "rtl/sbd_clock_gate.sv",
    "rtl/sbd_config.sv",
    "rtl/sbd_crc.sv",
    "rtl/sbd_destuff.sv",
    "rtl/sbd_framer_canfd.sv",
    "rtl/sbd_framer_i2c.sv",
    "rtl/sbd_framer_spi.sv",
    "rtl/sbd_framer_uart.sv",
    "rtl/sbd_lane.sv",
    "rtl/sbd_match.sv",
    "rtl/sbd_port_in.sv",
    "rtl/sbd_record.sv",
    "rtl/sbd_reset_sync.sv",
    "rtl/sbd_results.sv",
    "rtl/sbd_resync.sv",
    "rtl/sbd_ring_node.sv",
    "rtl/sbd_scheduler.sv",
    "rtl/sbd_selector.sv",
    "rtl/sbd_sram_1p_256x64.sv",
    "rtl/sbd_sram_2p_512x32.sv",
    "rtl/sbd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_host",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prattle_sbd_tb",
    "files": [
      "tb/sbd_tb_memory.sv",
      "tb/prattle_sbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uart",
      "+test=spi",
      "+test=canfd+canfd_iso",
      "+test=handoff",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_ring",
      "+test=ring+port_error",
      "+test=i2c+short_frames",
      "+test=canfd_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "sdc/prattle_sbd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
