{
  "top": "kyanite_sue",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/read_stage.sv",
    "rtl/booth_multiplier.sv",
    "rtl/carry_save_adder.sv",
    "rtl/prefix_adder.sv",
    "rtl/mac_lane.sv",
    "rtl/array_lane.sv",
    "rtl/lane_operands.sv",
    "rtl/operand_bus.sv",
    "rtl/mac_array.sv",
    "rtl/recip_unit.sv",
    "rtl/weight_unit.sv",
    "rtl/block_table.sv",
    "rtl/column_store.sv",
    "rtl/entry_scaler.sv",
    "rtl/back_substitution.sv",
    "rtl/power_scaler.sv",
    "rtl/lane_drain.sv",
    "rtl/residual_format.sv",
    "rtl/loop_sequencer.sv",
    "rtl/ingress.sv",
    "rtl/result_reader.sv",
    "rtl/result_formatter.sv",
    "rtl/kyanite_sue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kyanite_sue_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/stream_source.sv",
      "tb/result_sink.sv",
      "tb/kyanite_sue_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interleave +seed=2",
      "+test=backpressure +seed=3",
      "+test=malformed +seed=4",
      "+test=core_reset +seed=5",
      "+test=host_reset +seed=6",
      "+test=config_reset +seed=7",
      "+test=limits +seed=8",
      "+test=candidates +seed=9",
      "+test=close_pair +seed=10",
      "+test=range +seed=11",
      "+test=fitted_range +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kyanite_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}