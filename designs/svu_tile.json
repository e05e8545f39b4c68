{
  "top": "svu_tile",
  "files": [
    "rtl/common/svu_clock_gate.sv",
    "rtl/tile/svu_tile.sv",
    "rtl/tile/svu_tile_butterfly.sv",
    "rtl/tile/svu_tile_chain.sv",
    "rtl/tile/svu_tile_feedthrough.sv",
    "rtl/tile/svu_tile_lane.sv",
    "rtl/tile/svu_tile_multiplier.sv",
    "rtl/tile/svu_tile_result_drain.sv",
    "rtl/tile/svu_tile_scheduler.sv",
    "rtl/tile/svu_tile_stream_buffer.sv",
    "rtl/tile/svu_tile_weight_input.sv",
    "rtl/tile/svu_tile_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "svu_top_tb",
    "files": [
      "rtl/common/svu_sram_256x128.sv",
      "rtl/common/svu_sram_256x64.sv",
      "rtl/top/svu_top.sv",
      "rtl/top/svu_top_activation_feeder.sv",
      "rtl/top/svu_top_fill.sv",
      "rtl/top/svu_top_memory_port.sv",
      "rtl/top/svu_top_registers.sv",
      "rtl/top/svu_top_reset.sv",
      "rtl/top/svu_top_result_collector.sv",
      "rtl/top/svu_top_sequencer.sv",
      "rtl/top/svu_top_stream_slice.sv",
      "rtl/top/svu_top_weight_feeder.sv",
      "tb/svu_axil_master.sv",
      "tb/svu_fill_driver.sv",
      "tb/svu_result_monitor.sv",
      "tb/svu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "instance": "dut.g_column[0].u_south",
    "plusargs": [
      "+test=workload",
      "+test=dr1",
      "+test=density",
      "+test=columns",
      "+test=backpressure +seed=3",
      "+test=registers",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=back_to_back",
      "+test=illegal_start",
      "+test=cut_short",
      "+test=fill_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/svu_tile/config.mk",
    "sdc": [
      "constraints/svu_tile.sdc"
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
