{
  "top": "attn_partition",
  "files": [
    "rtl/common/attn_pkg.sv",
    "rtl/common/fp_pkg.sv",
    "rtl/common/fp_tables_pkg.sv",
    "rtl/partition/partition_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/fp32_add.sv",
    "rtl/common/fp32_mul.sv",
    "rtl/common/fp32_recip.sv",
    "rtl/common/fp_exp2.sv",
    "rtl/common/fp_from_fixed.sv",
    "rtl/common/fp_log2.sv",
    "rtl/common/sram_accum.sv",
    "rtl/common/sram_query.sv",
    "rtl/common/sram_stats.sv",
    "rtl/partition/attn_partition.sv",
    "rtl/partition/partition_control.sv",
    "rtl/partition/query_buffer.sv",
    "rtl/partition/result_buffer.sv",
    "rtl/partition/score_array.sv",
    "rtl/partition/shared_arithmetic.sv",
    "rtl/partition/softmax_stats.sv",
    "rtl/partition/value_accumulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_tb",
    "files": [
      "rtl/common/fp32_mul_serial.sv",
      "rtl/common/fp32_recip_radix2.sv",
      "rtl/common/fp_exp2_log2_serial.sv",
      "rtl/common/reset_stage.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_kv_bank.sv",
      "rtl/common/sram_merge_partial.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/apb_regs.sv",
      "rtl/top/diamantina_attn.sv",
      "rtl/top/kv_banks.sv",
      "rtl/top/kv_crossbar.sv",
      "rtl/top/kv_forward.sv",
      "rtl/top/kv_input.sv",
      "rtl/top/softmax_merge.sv",
      "rtl/top/split_row_join.sv",
      "rtl/top/tile_scheduler.sv",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=ragged",
      "+test=ragged_long",
      "+test=packed",
      "+test=split",
      "+test=back_to_back",
      "+test=backpressure",
      "+test=errors_apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=west_stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attention.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_partition.mk",
    "sdc": [
      "constraints/attn_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
