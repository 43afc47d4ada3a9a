{
  "top": "prinia_tdc",
  "files": [
    "rtl/prinia_pkg.sv",
    "rtl/bundle_repeater.sv",
    "rtl/clock_and.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/compare_node.sv",
    "rtl/delay_cell.sv",
    "rtl/edge_capture.sv",
    "rtl/fifo_pair.sv",
    "rtl/fifo_write_arbiter.sv",
    "rtl/hit_channel.sv",
    "rtl/mbist.sv",
    "rtl/merger.sv",
    "rtl/merger_group.sv",
    "rtl/merger_markers.sv",
    "rtl/out_port.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/t0_capture.sv",
    "rtl/tap_encoder.sv",
    "rtl/tap_line.sv",
    "rtl/time_base.sv",
    "rtl/tdc_core.sv",
    "rtl/prinia_tdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prinia_tdc_tb",
    "files": [
      "tb/prinia_tdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=phase,short_pulses,pair_bits",
      "+test=t0",
      "+test=stall400",
      "+test=stall700",
      "+test=resets",
      "+test=soft_reset",
      "+test=bist",
      "+test=fifo_full,saturation",
      "+test=spi",
      "+test=backpressure,dead_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prinia_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}