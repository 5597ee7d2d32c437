{
  "top": "dfi_gearbox",
  "files": [
    "rtl/dfi_pkg.sv",
    "rtl/ca_slot_mapper.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cmd_crossing.sv",
    "rtl/delay_pipe.sv",
    "rtl/dfi_gearbox.sv",
    "rtl/dfi_port_regs.sv",
    "rtl/dfi_subchannel.sv",
    "rtl/freq_switch.sv",
    "rtl/lane_shifter.sv",
    "rtl/read_aligner.sv",
    "rtl/read_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_decoder.sv",
    "rtl/ring_segment.sv",
    "rtl/select_sync.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_64x64_gated.sv",
    "rtl/sync_cell.sv",
    "rtl/test_clock_mux.sv",
    "rtl/write_fifo.sv",
    "rtl/write_shifter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dfi_clk_h",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dfi_clk_l",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy_clk_h0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_clk_h1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_clk_h2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_clk_h3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_clk_l0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy_clk_l1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy_clk_l2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy_clk_l3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dfi_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_phy_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_phy_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_phy_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_phy_n3",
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
    "top": "dfi_gearbox_tb",
    "files": [
      "tb/dfi_ref_pkg.sv",
      "tb/dfi_controller.sv",
      "tb/dfi_scoreboard.sv",
      "tb/phy_responder.sv",
      "tb/ring_master.sv",
      "tb/dfi_protocol_checker.sv",
      "tb/case_player.sv",
      "tb/dfi_gearbox_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=low_offsets",
      "+test=rank_alternate",
      "+test=resets",
      "+test=ring_update",
      "+test=freq_switch",
      "+test=phases +phase_ps=250",
      "+test=phases +phase_ps=750",
      "+test=directed",
      "+test=errors",
      "+test=short_reset",
      "+test=register_map"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfi_model.py",
  "macros": [
    "fakeregfile_64x64",
    "dfi_subchannel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfi_gearbox/config.mk",
    "sdc": [
      "constraints/dfi_gearbox/high.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
