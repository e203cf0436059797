{
  "top": "nutria_mee",
  "files": [
    "rtl/common/mee_async_fifo.sv",
    "rtl/common/mee_key_ram.sv",
    "rtl/common/mee_sync2.sv",
    "rtl/common/mee_tag_ram.sv",
    "rtl/partition/mee_crypto.sv",
    "rtl/partition/mee_gf16_inverse.sv",
    "rtl/partition/mee_gf16_multiply.sv",
    "rtl/partition/mee_key_load.sv",
    "rtl/partition/mee_key_step.sv",
    "rtl/partition/mee_mix_column.sv",
    "rtl/partition/mee_partition.sv",
    "rtl/partition/mee_reg_station.sv",
    "rtl/partition/mee_round_constant.sv",
    "rtl/partition/mee_round_unit.sv",
    "rtl/partition/mee_sbox.sv",
    "rtl/partition/mee_secded_decode.sv",
    "rtl/partition/mee_secded_encode.sv",
    "rtl/partition/mee_tag_bank.sv",
    "rtl/partition/mee_tie_low.sv",
    "rtl/partition/mee_tweak.sv",
    "rtl/top/mee_copy_load_reg.sv",
    "rtl/top/mee_copy_reg.sv",
    "rtl/top/mee_copy_select_reg.sv",
    "rtl/top/mee_dispatch.sv",
    "rtl/top/mee_intake.sv",
    "rtl/top/mee_key_state.sv",
    "rtl/top/mee_line_buffer.sv",
    "rtl/top/mee_mc_issue.sv",
    "rtl/top/mee_miss_handler.sv",
    "rtl/top/mee_request_table.sv",
    "rtl/top/mee_reset_ctrl.sv",
    "rtl/top/mee_response.sv",
    "rtl/top/mee_retire_walk.sv",
    "rtl/top/mee_ring.sv",
    "rtl/top/mee_ring_master.sv",
    "rtl/top/mee_ring_node.sv",
    "rtl/top/mee_tag_issue.sv",
    "rtl/top/nutria_mee.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nutria_mee_tb",
    "files": [
      "sim/mee_sim_pkg.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_64x256.sv",
      "tb/mee_tb_pkg.sv",
      "tb/nutria_mee_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=tag_errors",
      "+test=keys",
      "+test=ordering",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_reset_flit",
      "+test=reset_sweep",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nutria_mee_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "mee_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nutria_mee/config.mk",
    "sdc": [
      "flow/sdc/nutria_mee_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "FIPS-197",
      "Satellite On-Board Encryption"
    ]
  }
}
