{
  "top": "bwp_chip",
  "files": [
    "rtl/sync_ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/fe_capture.sv",
    "rtl/fe_packet.sv",
    "rtl/async_fifo.sv",
    "rtl/fe_decode.sv",
    "rtl/cal_unit.sv",
    "rtl/log_unit.sv",
    "rtl/col_update.sv",
    "rtl/win_stat.sv",
    "rtl/ccl_label_pool.sv",
    "rtl/ccl_record_combine.sv",
    "rtl/ccl_unit.sv",
    "rtl/out_fmt.sv",
    "rtl/reset_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/bwp_core.sv",
    "rtl/bwp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bwp_chip_tb",
    "files": [
      "tb/bwp_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=labels",
      "+test=windows",
      "+test=config",
      "+test=reset",
      "+test=exhaust"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bwp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
