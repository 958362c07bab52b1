{
  "top": "salmon_gbx",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/event_sync.sv",
    "rtl/rx_capture.sv",
    "rtl/lane_crc.sv",
    "rtl/lane_deskew.sv",
    "rtl/deskew_control.sv",
    "rtl/halfflit_pack.sv",
    "rtl/elastic_buffer.sv",
    "rtl/halfflit_out.sv",
    "rtl/module_receiver.sv",
    "rtl/axil_regs.sv",
    "rtl/clock_mux.sv",
    "rtl/event_counters.sv",
    "rtl/flit_writer.sv",
    "rtl/release_select.sv",
    "rtl/release_merge.sv",
    "rtl/release_select_copy.sv",
    "rtl/release_stage.sv",
    "rtl/retx_sender.sv",
    "rtl/rob_bank.sv",
    "rtl/salmon_gbx.sv",
    "rtl/sram_64x256.sv",
    "rtl/tracker.sv",
    "rtl/window_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "phy0_rxclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy1_rxclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy2_rxclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy3_rxclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salmon_gbx_tb",
    "files": [
      "tb/salmon_ref_pkg.sv",
      "tb/salmon_tb_pkg.sv",
      "tb/salmon_phy_model.sv",
      "tb/salmon_axil_master.sv",
      "tb/salmon_checker.sv",
      "tb/salmon_gbx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=skew",
      "+test=errors",
      "+test=rxstop",
      "+test=race",
      "+test=enable",
      "+test=resets",
      "+test=axil",
      "+test=header",
      "+test=counters",
      "+test=link_rules"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/salmon_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "module_receiver"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/salmon_gbx/config.mk",
    "sdc": [
      "constraints/salmon_gbx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
