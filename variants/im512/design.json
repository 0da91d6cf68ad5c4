{
  "top": "vsu",
  "files": [
    "build/im512/tree/rtl/vsu.v",
    "build/im512/tree/rtl/vsu_ahb_core.v",
    "build/im512/tree/rtl/vsu_ahb_slave.v",
    "build/im512/tree/rtl/vsu_bit_sync.v",
    "build/im512/tree/rtl/vsu_clock_gate.v",
    "build/im512/tree/rtl/vsu_dptree.v",
    "build/im512/tree/rtl/vsu_dptree_zeros.v",
    "build/im512/tree/rtl/vsu_imem_sram.v",
    "build/im512/tree/rtl/vsu_input_buffer.v",
    "build/im512/tree/rtl/vsu_lane.v",
    "build/im512/tree/rtl/vsu_lane_add_align.v",
    "build/im512/tree/rtl/vsu_lane_add_norm.v",
    "build/im512/tree/rtl/vsu_lane_compare.v",
    "build/im512/tree/rtl/vsu_lane_csa_level.v",
    "build/im512/tree/rtl/vsu_lane_mul_round.v",
    "build/im512/tree/rtl/vsu_lane_mul_tree.v",
    "build/im512/tree/rtl/vsu_lane_operand.v",
    "build/im512/tree/rtl/vsu_lane_saturate.v",
    "build/im512/tree/rtl/vsu_operand.v",
    "build/im512/tree/rtl/vsu_output_buffer.v",
    "build/im512/tree/rtl/vsu_reset_sync.v",
    "build/im512/tree/rtl/vsu_rf_sram.v",
    "build/im512/tree/rtl/vsu_scalar.v",
    "build/im512/tree/rtl/vsu_scalar_product.v",
    "build/im512/tree/rtl/vsu_scalar_table_ex2.v",
    "build/im512/tree/rtl/vsu_scalar_table_lg2.v",
    "build/im512/tree/rtl/vsu_scalar_table_rcp.v",
    "build/im512/tree/rtl/vsu_scalar_table_rsq.v",
    "build/im512/tree/rtl/vsu_scalar_zeros.v",
    "build/im512/tree/rtl/vsu_sequencer.v",
    "build/im512/tree/rtl/vsu_sequencer_thread.v",
    "build/im512/tree/rtl/vsu_writeback.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.0,
      "target_ns": 11.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsu_tb",
    "defines": ["VSU_CORE_RESET"],
    "files": [
      "build/im512/tree/tb/vsu_tb.sv"
    ],
    "inc": [
      "build/im512/tree/tb"
    ],
    "data": [
      "tests/cases",
      "tests/im512"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=transform",
      "+test=ops +seed=1",
      "+test=random +seed=2",
      "+test=threads +seed=3",
      "+test=ahb +seed=4",
      "+test=latency",
      "+test=reset_core +seed=5",
      "+test=reset_fabric +seed=6",
      "+test=reset_both +seed=7",
      "+test=race +seed=8",
      "+test=user_mode +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vsu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "vsu_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
