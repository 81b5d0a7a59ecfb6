{
  "top": "trk_bank",
  "files": [
    "build/eco/src/rtl/trk_pkg.sv",
    "build/eco/src/rtl/trk_loop_pkg.sv",
    "build/eco/src/rtl/trk_s4_pkg.sv",
    "build/eco/src/rtl/trk_reset_sync.sv",
    "build/eco/src/rtl/trk_clock_gate.sv",
    "build/eco/src/rtl/trk_sram_2p.sv",
    "build/eco/src/rtl/trk_epoch.sv",
    "build/eco/src/rtl/trk_dispatch.sv",
    "build/eco/src/rtl/trk_state_store.sv",
    "build/eco/src/rtl/trk_write_loader.sv",
    "build/eco/src/rtl/trk_record_fifo.sv",
    "build/eco/src/rtl/trk_multiplier.sv",
    "build/eco/src/rtl/trk_cordic.sv",
    "build/eco/src/rtl/trk_code_disc.sv",
    "build/eco/src/rtl/trk_cn0.sv",
    "build/eco/src/rtl/trk_engine.sv",
    "build/eco/src/rtl/trk_ant.sv",
    "build/eco/src/rtl/trk_ahb_slave.sv",
    "build/eco/src/rtl/trk_clock_hub.sv",
    "build/eco/src/rtl/trk_clock_mux.sv",
    "build/eco/src/rtl/trk_clock_test_mux.sv",
    "build/eco/src/rtl/trk_gain_solver.sv",
    "build/eco/src/rtl/trk_handshake.sv",
    "build/eco/src/rtl/trk_link_merge.sv",
    "build/eco/src/rtl/trk_packer.sv",
    "build/eco/src/rtl/trk_rate_seq.sv",
    "build/eco/src/rtl/trk_s4_divider.sv",
    "build/eco/src/rtl/trk_s4_energy.sv",
    "build/eco/src/rtl/trk_s4_multiplier.sv",
    "build/eco/src/rtl/trk_s4_result.sv",
    "build/eco/src/rtl/trk_s4_root.sv",
    "build/eco/src/rtl/trk_s4_unit.sv",
    "build/eco/src/rtl/trk_sram_1p.sv",
    "build/eco/src/rtl/trk_sync.sv",
    "build/eco/src/rtl/trk_write_bus.sv",
    "build/eco/src/rtl/trk_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clkh",
      "period_ns": 6.5167,
      "target_ns": 6.5167
    },
    {
      "port": "clks",
      "period_ns": 16.2919,
      "target_ns": 16.2919
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_bank_tb",
    "files": [
      "build/eco/src/model/trk_loop_model.sv",
      "build/eco/src/model/trk_s4_model.sv",
      "build/eco/src/tb/trk_tb_pkg.sv",
      "build/eco/src/tb/trk_tb_correlator.sv",
      "build/eco/src/tb/trk_tb_formatter.sv",
      "build/eco/src/tb/trk_tb_ahb_master.sv",
      "build/eco/src/tb/trk_tb_scoreboard.sv",
      "build/eco/src/tb/trk_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=survey",
      "+test=rate",
      "+test=reset_track",
      "+test=reset_host",
      "+test=reset_both +seed=3",
      "+test=reset_both +seed=4",
      "+test=reset_both +seed=8",
      "+test=ahb",
      "+test=stall",
      "+test=protocol",
      "+test=decimation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/model/trk_loop_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "trk_ant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/trk_bank.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
