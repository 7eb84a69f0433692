{
  "top": "chert_roi",
  "files": [
    "rtl/chert_roi_pkg.sv",
    "rtl/chert_roi_accum_memory.sv",
    "rtl/chert_roi_accumulator.sv",
    "rtl/chert_roi_bank_sum.sv",
    "rtl/chert_roi_clock_gate.sv",
    "rtl/chert_roi_control.sv",
    "rtl/chert_roi_correction.sv",
    "rtl/chert_roi_input_buffer.sv",
    "rtl/chert_roi_output_buffer.sv",
    "rtl/chert_roi_reg_port.sv",
    "rtl/chert_roi_reset_sync.sv",
    "rtl/chert_roi_scatter.sv",
    "rtl/chert_roi_sync.sv",
    "rtl/chert_roi_table_memory.sv",
    "rtl/chert_roi_table_read.sv",
    "rtl/chert_roi_token_stage.sv",
    "rtl/chert_roi_window.sv",
    "rtl/chert_roi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "chert_roi_tb",
    "files": [
      "tb/chert_roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=bypass +seed=3",
      "+test=port +seed=4",
      "+test=resets +seed=5",
      "+test=gains +seed=6",
      "+test=frames +seed=7",
      "+test=arming +seed=8",
      "+test=pauses +seed=9",
      "+test=model +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chert_roi_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
