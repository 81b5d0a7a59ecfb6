{
  "top": "trk_ant",
  "files": [
    "build/eco2/src/rtl/trk_pkg.sv",
    "build/eco2/src/rtl/trk_loop_pkg.sv",
    "build/eco2/src/rtl/trk_reset_sync.sv",
    "build/eco2/src/rtl/trk_clock_gate.sv",
    "build/eco2/src/rtl/trk_sram_2p.sv",
    "build/eco2/src/rtl/trk_epoch.sv",
    "build/eco2/src/rtl/trk_dispatch.sv",
    "build/eco2/src/rtl/trk_state_store.sv",
    "build/eco2/src/rtl/trk_write_loader.sv",
    "build/eco2/src/rtl/trk_record_fifo.sv",
    "build/eco2/src/rtl/trk_multiplier.sv",
    "build/eco2/src/rtl/trk_cordic.sv",
    "build/eco2/src/rtl/trk_code_disc.sv",
    "build/eco2/src/rtl/trk_cn0.sv",
    "build/eco2/src/rtl/trk_engine.sv",
    "build/eco2/src/rtl/trk_ant.sv"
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
      "build/eco2/src/rtl/trk_s4_pkg.sv",
      "build/eco2/src/rtl/trk_ahb_slave.sv",
      "build/eco2/src/rtl/trk_clock_hub.sv",
      "build/eco2/src/rtl/trk_clock_mux.sv",
      "build/eco2/src/rtl/trk_clock_test_mux.sv",
      "build/eco2/src/rtl/trk_gain_solver.sv",
      "build/eco2/src/rtl/trk_handshake.sv",
      "build/eco2/src/rtl/trk_link_merge.sv",
      "build/eco2/src/rtl/trk_packer.sv",
      "build/eco2/src/rtl/trk_rate_seq.sv",
      "build/eco2/src/rtl/trk_s4_divider.sv",
      "build/eco2/src/rtl/trk_s4_energy.sv",
      "build/eco2/src/rtl/trk_s4_multiplier.sv",
      "build/eco2/src/rtl/trk_s4_result.sv",
      "build/eco2/src/rtl/trk_s4_root.sv",
      "build/eco2/src/rtl/trk_s4_unit.sv",
      "build/eco2/src/rtl/trk_sram_1p.sv",
      "build/eco2/src/rtl/trk_sync.sv",
      "build/eco2/src/rtl/trk_write_bus.sv",
      "build/eco2/src/rtl/trk_bank.sv",
      "build/eco2/src/model/trk_loop_model.sv",
      "build/eco2/src/model/trk_s4_model.sv",
      "build/eco2/src/tb/trk_tb_pkg.sv",
      "build/eco2/src/tb/trk_tb_correlator.sv",
      "build/eco2/src/tb/trk_tb_formatter.sv",
      "build/eco2/src/tb/trk_tb_ahb_master.sv",
      "build/eco2/src/tb/trk_tb_scoreboard.sv",
      "build/eco2/src/tb/trk_bank_tb.sv"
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
  "spec": "build/eco2/src/doc/partition.rst",
  "model": "build/eco2/src/model/trk_loop_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "build/eco2/src/constraints/trk_ant.sdc"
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
