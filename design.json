{
  "top": "cda_top",
  "files": [
    "rtl/common/cda_clock_gate.sv",
    "rtl/common/cda_reset_sync.sv",
    "rtl/common/cda_sram_1p_512x32.sv",
    "rtl/common/cda_sram_1p_512x64.sv",
    "rtl/common/cda_sram_2p_256x32.sv",
    "rtl/common/cda_sync.sv",
    "rtl/channel/cda_align_delay.sv",
    "rtl/channel/cda_atan_rom.sv",
    "rtl/channel/cda_carrier_mixer.sv",
    "rtl/channel/cda_chan_core.sv",
    "rtl/channel/cda_chan_park.sv",
    "rtl/channel/cda_chan_regs.sv",
    "rtl/channel/cda_channel.sv",
    "rtl/channel/cda_code_gen.sv",
    "rtl/channel/cda_code_mem.sv",
    "rtl/channel/cda_cordic.sv",
    "rtl/channel/cda_corr_bank.sv",
    "rtl/channel/cda_correlator.sv",
    "rtl/channel/cda_delay_line.sv",
    "rtl/channel/cda_divider.sv",
    "rtl/channel/cda_dump_streamer.sv",
    "rtl/channel/cda_engine.sv",
    "rtl/channel/cda_mbist.sv",
    "rtl/channel/cda_sincos_rom.sv",
    "rtl/channel/cda_wave_acc.sv",
    "rtl/top/cda_analysis.sv",
    "rtl/top/cda_broadcast.sv",
    "rtl/top/cda_dump_collector.sv",
    "rtl/top/cda_dump_store.sv",
    "rtl/top/cda_front_end.sv",
    "rtl/top/cda_phase_route.sv",
    "rtl/top/cda_reg_port.sv",
    "rtl/top/cda_strobe_route.sv",
    "rtl/top/cda_tap.sv",
    "rtl/top/cda_top.sv",
    "rtl/top/cda_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cda_tb",
    "files": [
      "model/cda_model_pkg.sv",
      "tb/cda_tb_pkg.sv",
      "tb/cda_signal_pkg.sv",
      "tb/cda_reg_host_pkg.sv",
      "tb/cda_tap_host_pkg.sv",
      "tb/cda_record_reader_pkg.sv",
      "tb/cda_scoreboard_pkg.sv",
      "tb/cda_reg_if.sv",
      "tb/cda_tap_if.sv",
      "tb/cda_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=regs",
      "+test=collisions",
      "+test=integration",
      "+test=pilot_data",
      "+test=park",
      "+test=mbist",
      "+test=parked_top"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cda_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "cda_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cda_top/settings.tcl",
    "sdc": [
      "sdc/cda_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
