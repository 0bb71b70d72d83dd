{
  "top": "edec",
  "files": [
    "rtl/edec_pkg.sv",
    "rtl/lib/edec_clock_gate.sv",
    "rtl/lib/edec_reset_sync.sv",
    "rtl/lib/edec_sram.sv",
    "rtl/lib/edec_sync.sv",
    "rtl/store/edec_bank.sv",
    "rtl/store/edec_bank_arbiter.sv",
    "rtl/store/edec_column_station.sv",
    "rtl/store/edec_return_station.sv",
    "rtl/store/edec_save_restore.sv",
    "rtl/io/edec_ahb_registers.sv",
    "rtl/io/edec_ahb_slave.sv",
    "rtl/io/edec_bit_fifo.sv",
    "rtl/io/edec_core_registers.sv",
    "rtl/io/edec_tile_input.sv",
    "rtl/lane/edec_lane.sv",
    "rtl/lane/edec_lane_adapt.sv",
    "rtl/lane/edec_lane_bank_map.sv",
    "rtl/lane/edec_lane_command_queue.sv",
    "rtl/lane/edec_lane_context.sv",
    "rtl/lane/edec_lane_extract.sv",
    "rtl/lane/edec_lane_history.sv",
    "rtl/lane/edec_lane_multiply_compare.sv",
    "rtl/lane/edec_lane_renormalize.sv",
    "rtl/lane/edec_lane_result.sv",
    "rtl/lane/edec_lane_search.sv",
    "rtl/edec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edec_tb",
    "files": [
      "tb/edec_tb_pkg.sv",
      "tb/edec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=hazards +seed=1",
      "+test=hazards +seed=2",
      "+test=hazards +seed=3",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=resets +seed=3",
      "+test=errors +seed=1",
      "+test=errors +seed=2",
      "+test=restart +seed=1",
      "+test=switch_state +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edec_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/edec_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}