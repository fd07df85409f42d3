{
  "top": "skt_top",
  "files": [
    "rtl/skt_pkg.sv",
    "rtl/skt_sync.sv",
    "rtl/skt_reset_sync.sv",
    "rtl/skt_clock_mux.sv",
    "rtl/skt_regfile_64x64.sv",
    "rtl/skt_regfile_128x64.sv",
    "rtl/skt_ram_128x64.sv",
    "rtl/skt_ingest_fifo.sv",
    "rtl/skt_frame_seq.sv",
    "rtl/skt_overlap.sv",
    "rtl/skt_window.sv",
    "rtl/skt_fft_twiddle_rom.sv",
    "rtl/skt_fft_twiddle.sv",
    "rtl/skt_fft_butterfly.sv",
    "rtl/skt_fft_delay.sv",
    "rtl/skt_fft_commutator.sv",
    "rtl/skt_fft.sv",
    "rtl/skt_square.sv",
    "rtl/skt_power.sv",
    "rtl/skt_readout.sv",
    "rtl/skt_accum.sv",
    "rtl/skt_lane.sv",
    "rtl/skt_clock_gate.sv",
    "rtl/skt_clock_buf.sv",
    "rtl/skt_clock_root.sv",
    "rtl/skt_ram_2048x39.sv",
    "rtl/skt_ram_256x128.sv",
    "rtl/skt_ram_256x64.sv",
    "rtl/skt_arbiter.sv",
    "rtl/skt_recip_rom.sv",
    "rtl/skt_decision_delay.sv",
    "rtl/skt_decision_multiply.sv",
    "rtl/skt_decision_kurtosis.sv",
    "rtl/skt_decision_power.sv",
    "rtl/skt_decision.sv",
    "rtl/skt_record_queue.sv",
    "rtl/skt_stream_slice.sv",
    "rtl/skt_lane_stage.sv",
    "rtl/skt_regfile.sv",
    "rtl/skt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "lane_clk0",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "lane_clk1",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "lane_clk2",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "lane_clk3",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "lane_clk4",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "lane_clk5",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "lane_clk6",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "lane_clk7",
      "period_ns": 4.069,
      "target_ns": 4.069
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skt_tb",
    "files": [
      "tb/skt_tb_pkg.sv",
      "tb/skt_tb_axil_master.sv",
      "tb/skt_tb_lane_driver.sv",
      "tb/skt_tb_protocol.sv",
      "tb/skt_tb_stream_monitor.sv",
      "tb/skt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=parked",
      "+test=random_start_together +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random_start_alone +verilator+rand+reset+2 +verilator+seed+23",
      "+test=reset_access",
      "+test=reviews",
      "+test=memory_transfers",
      "+test=window_writes",
      "+test=stream",
      "+test=decisions",
      "+test=lane_traffic",
      "+test=readout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/skt_model.py",
  "macros": [
    "skt_lane",
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/skt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
