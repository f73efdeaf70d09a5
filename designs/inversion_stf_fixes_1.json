{
  "top": "inversion_stf",
  "files": [
    "build/fixes_1/src/rtl/stf_pkg.sv",
    "build/fixes_1/src/rtl/sync_cell.sv",
    "build/fixes_1/src/rtl/reset_sync.sv",
    "build/fixes_1/src/rtl/clock_mux.sv",
    "build/fixes_1/src/rtl/lane_receiver.sv",
    "build/fixes_1/src/rtl/elastic_buffer.sv",
    "build/fixes_1/src/rtl/deskew.sv",
    "build/fixes_1/src/rtl/crc32_flit.sv",
    "build/fixes_1/src/rtl/flit_parser.sv",
    "build/fixes_1/src/rtl/decomp_engine.sv",
    "build/fixes_1/src/rtl/write_queue.sv",
    "build/fixes_1/src/rtl/slice_path.sv",
    "build/fixes_1/src/rtl/port_status.sv",
    "build/fixes_1/src/rtl/rx_port.sv",
    "build/fixes_1/src/rtl/bank_sram.sv",
    "build/fixes_1/src/rtl/bank_controller.sv",
    "build/fixes_1/src/rtl/round_barrier.sv",
    "build/fixes_1/src/rtl/egress.sv",
    "build/fixes_1/src/rtl/credit_return.sv",
    "build/fixes_1/src/rtl/port_control.sv",
    "build/fixes_1/src/rtl/status_counters.sv",
    "build/fixes_1/src/rtl/axi_regs.sv",
    "build/fixes_1/src/rtl/inversion_stf.sv"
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
      "build/fixes_1/src/tb/stf_ref_model.sv",
      "build/fixes_1/src/tb/board_model.sv",
      "build/fixes_1/src/tb/stf_tb.sv"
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
  "model": "build/fixes_1/src/tb/stf_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "rx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/inversion_stf/setup.tcl",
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
