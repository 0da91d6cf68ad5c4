{
  "top": "vsu_lane",
  "files": [
    "rtl/vsu_lane.v",
    "rtl/vsu_lane_add_align.v",
    "rtl/vsu_lane_add_norm.v",
    "rtl/vsu_lane_compare.v",
    "rtl/vsu_lane_csa_level.v",
    "rtl/vsu_lane_mul_round.v",
    "rtl/vsu_lane_mul_tree.v",
    "rtl/vsu_lane_operand.v",
    "rtl/vsu_lane_saturate.v",
    "rtl/vsu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vsu_tb",
    "defines": ["VSU_CORE_RESET"],
    "files": [
      "rtl/vsu.v",
      "rtl/vsu_ahb_core.v",
      "rtl/vsu_ahb_slave.v",
      "rtl/vsu_bit_sync.v",
      "rtl/vsu_dptree.v",
      "rtl/vsu_dptree_zeros.v",
      "rtl/vsu_imem_sram.v",
      "rtl/vsu_input_buffer.v",
      "rtl/vsu_operand.v",
      "rtl/vsu_output_buffer.v",
      "rtl/vsu_reset_sync.v",
      "rtl/vsu_rf_sram.v",
      "rtl/vsu_scalar.v",
      "rtl/vsu_scalar_product.v",
      "rtl/vsu_scalar_table_ex2.v",
      "rtl/vsu_scalar_table_lg2.v",
      "rtl/vsu_scalar_table_rcp.v",
      "rtl/vsu_scalar_table_rsq.v",
      "rtl/vsu_scalar_zeros.v",
      "rtl/vsu_sequencer.v",
      "rtl/vsu_sequencer_thread.v",
      "rtl/vsu_writeback.v",
      "tb/vsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
      "+test=reset_both +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vsu_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vsu_lane.sdc"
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