{
  "top": "inversion_stf",
  "files": [
    "rtl_2_0/stf_pkg.sv",
    "rtl_2_0/sync_cell.sv",
    "rtl_2_0/reset_sync.sv",
    "rtl_2_0/clock_mux.sv",
    "rtl_2_0/clock_gate.sv",
    "rtl_2_0/lane_receiver.sv",
    "rtl_2_0/elastic_buffer.sv",
    "rtl_2_0/deskew.sv",
    "rtl_2_0/crc32_flit.sv",
    "rtl_2_0/flit_parser.sv",
    "rtl_2_0/decomp_engine.sv",
    "rtl_2_0/write_queue.sv",
    "rtl_2_0/slice_path.sv",
    "rtl_2_0/port_status.sv",
    "rtl_2_0/rx_port.sv",
    "rtl_2_0/bank_sram.sv",
    "rtl_2_0/bank_controller.sv",
    "rtl_2_0/round_barrier.sv",
    "rtl_2_0/egress.sv",
    "rtl_2_0/credit_return.sv",
    "rtl_2_0/port_control.sv",
    "rtl_2_0/status_counters.sv",
    "rtl_2_0/axi_regs.sv",
    "rtl_2_0/inversion_stf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    },
    {
      "port": "rx_clk_0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_4",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_5",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_6",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_7",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_8",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_9",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_10",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_11",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_12",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_13",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_14",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk_15",
      "period_ns": 0.9997,
      "target_ns": 0.9997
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
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_8",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_9",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_12",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_13",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_14",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_15",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stf_tb",
    "files": [
      "build/flow_2_0/src/tb/stf_ref_model.sv",
      "build/flow_2_0/src/tb/board_model.sv",
      "build/flow_2_0/src/tb/stf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=paced_plus",
      "+test=paced_minus",
      "+test=resets",
      "+test=stalls",
      "+test=errors",
      "+test=timeout",
      "+test=reinit +overflow=1",
      "+test=registers",
      "+test=wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/flow_2_0/src/tb/stf_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "rx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/inversion_stf_2_0/setup.tcl",
    "sdc": [
      "constraints/inversion_stf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
