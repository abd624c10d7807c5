{
  "top": "malvern_dvc",
  "files": [
    "rtl/dvc_apb.v",
    "rtl/dvc_bridge.v",
    "rtl/dvc_ca_generator.v",
    "rtl/dvc_channel.v",
    "rtl/dvc_clock_gate.v",
    "rtl/dvc_deskew.v",
    "rtl/dvc_divider.v",
    "rtl/dvc_hub.v",
    "rtl/dvc_loop.v",
    "rtl/dvc_loop_multiplier.v",
    "rtl/dvc_measure.v",
    "rtl/dvc_phase_step.v",
    "rtl/dvc_phasor_table.v",
    "rtl/dvc_reset_sync.v",
    "rtl/dvc_sram_1p_256x32.v",
    "rtl/dvc_sram_2p_1024x32.v",
    "rtl/dvc_sram_2p_512x32.v",
    "rtl/dvc_sync.v",
    "rtl/malvern_dvc.v"
  ],
  "inc": [],
  "defines": {
    "DVC_NUM_CHANNELS": 6
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "malvern_dvc_tb",
    "files": [
      "model/dvc_model.sv",
      "tb/malvern_dvc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deskew_ends +seed=2",
      "+test=deskew_step +seed=3",
      "+test=channel_start +seed=4",
      "+test=adjacent +seed=5",
      "+test=strobe_pairs +seed=6",
      "+test=reset_banks +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=banks +seed=9",
      "+test=registers +seed=10",
      "+test=code_shift +seed=21",
      "+test=fade +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dvc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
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
