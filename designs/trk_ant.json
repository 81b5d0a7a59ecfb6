{
  "top": "trk_ant",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_loop_pkg.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_sram_2p.sv",
    "rtl/trk_epoch.sv",
    "rtl/trk_dispatch.sv",
    "rtl/trk_state_store.sv",
    "rtl/trk_write_loader.sv",
    "rtl/trk_record_fifo.sv",
    "rtl/trk_multiplier.sv",
    "rtl/trk_cordic.sv",
    "rtl/trk_code_disc.sv",
    "rtl/trk_cn0.sv",
    "rtl/trk_engine.sv",
    "rtl/trk_ant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tclk",
      "period_ns": 6.5167,
      "target_ns": 6.5167
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trk_bank_tb",
    "files": [
      "rtl/trk_s4_pkg.sv",
      "rtl/trk_ahb_slave.sv",
      "rtl/trk_clock_hub.sv",
      "rtl/trk_clock_mux.sv",
      "rtl/trk_clock_test_mux.sv",
      "rtl/trk_gain_solver.sv",
      "rtl/trk_handshake.sv",
      "rtl/trk_level_handshake.sv",
      "rtl/trk_link_merge.sv",
      "rtl/trk_packer.sv",
      "rtl/trk_rate_seq.sv",
      "rtl/trk_s4_divider.sv",
      "rtl/trk_s4_energy.sv",
      "rtl/trk_s4_normalize.sv",
      "rtl/trk_s4_multiplier.sv",
      "rtl/trk_s4_result.sv",
      "rtl/trk_s4_root.sv",
      "rtl/trk_s4_unit.sv",
      "rtl/trk_sram_1p.sv",
      "rtl/trk_sync.sv",
      "rtl/trk_write_bus.sv",
      "rtl/trk_bank.sv",
      "model/trk_loop_model.sv",
      "model/trk_s4_model.sv",
      "tb/trk_tb_pkg.sv",
      "tb/trk_tb_correlator.sv",
      "tb/trk_tb_formatter.sv",
      "tb/trk_tb_ahb_master.sv",
      "tb/trk_tb_scoreboard.sv",
      "tb/trk_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 70,
    "instance": "dut.u_ant0",
    "plusargs": [
      "+test=workload",
      "+test=cn0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/partition.rst",
  "model": "model/trk_loop_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/trk_ant.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
