{
  "top": "dfi_subchannel",
  "files": [
    "rtl/dfi_pkg.sv",
    "rtl/ca_slot_mapper.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_crossing.sv",
    "rtl/delay_pipe.sv",
    "rtl/dfi_subchannel.sv",
    "rtl/lane_shifter.sv",
    "rtl/read_aligner.sv",
    "rtl/read_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_segment.sv",
    "rtl/sync_cell.sv",
    "rtl/write_shifter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dfi_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "phy_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_dfi_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_phy_n",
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
    "instance": "dut.u_subchannel0",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/dfi_gearbox.sv",
      "rtl/dfi_port_regs.sv",
      "rtl/freq_switch.sv",
      "rtl/ring_decoder.sv",
      "rtl/select_sync.sv",
      "rtl/sram_64x64.sv",
      "rtl/sram_64x64_gated.sv",
      "rtl/test_clock_mux.sv",
      "rtl/write_fifo.sv",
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
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfi_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfi_subchannel/config.mk",
    "sdc": [
      "constraints/dfi_subchannel/high.sdc"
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
