{
  "top": "berwick_attn",
  "files": [
    "rtl/part/attn_part_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/exp2_fixed.sv",
    "rtl/common/fp32_add.sv",
    "rtl/common/fp32_from_int.sv",
    "rtl/common/fp32_mul.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/part/attn_part.sv",
    "rtl/part/part_dot_product_array.sv",
    "rtl/part/part_fill_port.sv",
    "rtl/part/part_online_softmax.sv",
    "rtl/part/part_outlier_gather.sv",
    "rtl/part/part_output_fold.sv",
    "rtl/part/part_pass_control.sv",
    "rtl/part/part_query_register.sv",
    "rtl/part/part_value_accumulator.sv",
    "rtl/part/tile_memory.sv",
    "rtl/top/ahb_registers.sv",
    "rtl/top/berwick_attn.sv",
    "rtl/top/combine_unit.sv",
    "rtl/top/command_station.sv",
    "rtl/top/fill_station.sv",
    "rtl/top/fill_tracker.sv",
    "rtl/top/fp32_reciprocal.sv",
    "rtl/top/length_receiver.sv",
    "rtl/top/park_controller.sv",
    "rtl/top/query_loader.sv",
    "rtl/top/query_quantizer.sv",
    "rtl/top/query_station.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/result_fifo.sv",
    "rtl/top/result_station.sv",
    "rtl/top/status_sender.sv",
    "rtl/top/step_sequencer.sv",
    "rtl/top/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "berwick_attn_tb",
    "files": [
      "model/attn_model_pkg.sv",
      "tb/berwick_attn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=outliers +seed=2",
      "+test=steps +seed=3",
      "+test=park +seed=4",
      "+test=core_reset +seed=5",
      "+test=ahb_reset +seed=6",
      "+test=stress +seed=7",
      "+test=mirror +seed=8",
      "+test=ranges +seed=9",
      "+test=maxima +seed=10",
      "+test=park_wake +seed=11",
      "+test=park_reset +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "attn_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/berwick_attn/config.mk",
    "sdc": [
      "constraints/berwick_attn.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
