{
  "top": "neva_fep",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/test_mux.sv",
    "build/eco/src/rtl/clock_divider.sv",
    "build/eco/src/rtl/sram_1p.sv",
    "build/eco/src/rtl/sram_2p.sv",
    "build/eco/src/rtl/adc_rx.sv",
    "build/eco/src/rtl/ingress.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/bias_map.sv",
    "build/eco/src/rtl/packetizer.sv",
    "build/eco/src/rtl/evt_tx.sv",
    "build/eco/src/rtl/spi_if.sv",
    "build/eco/src/rtl/regs.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/fep_core.sv",
    "build/eco/src/rtl/pad_ring.sv",
    "build/eco/src/rtl/neva_fep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6955,
      "target_ns": 8.6955
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "neva_fep_tb",
    "files": [
      "build/eco/src/tb/fep_model.sv",
      "build/eco/src/tb/neva_fep_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/10fs",
    "plusargs": [
      "+test=workload",
      "+test=spi +seed=1",
      "+test=processing +seed=1",
      "+test=processing +seed=2 +adc_ppm=-4000",
      "+test=bist +seed=1",
      "+test=bist_faults +sram_fault2=g_lane[1].u_lane.g_channel[0]:300:4:0 +bist_result2=10 +sram_fault3=g_bias[2]:17:30:1 +bist_result3=400 +sram_fault4=u_fifo:511:0:1 +bist_result4=1000",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=test_mode +seed=1",
      "+test=flood36",
      "+test=marks +seed=1",
      "+test=marks +seed=2 +adc_ppm=4000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/fep_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mpix",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
