{
  "top": "lauerz_tdm",
  "files": [
    "rtl/tdm_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2048x39.sv",
    "rtl/ingress.sv",
    "rtl/symbol_store.sv",
    "rtl/prior_store.sv",
    "rtl/pass_control.sv",
    "rtl/extrinsic_packer.sv",
    "rtl/square_rows.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cubic_term.sv",
    "rtl/tap_sum.sv",
    "rtl/equalizer.sv",
    "rtl/maxstar_tree.sv",
    "rtl/demapper.sv",
    "rtl/carry_save_adder.sv",
    "rtl/centroid_evaluator.sv",
    "rtl/maxstar.sv",
    "rtl/centroid_estimator.sv",
    "rtl/divider.sv",
    "rtl/seed_table.sv",
    "rtl/lauerz_tdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lauerz_tdm_tb",
    "files": [
      "tb/lauerz_tdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=psk8",
      "+test=apsk16",
      "+test=stall_random +seed=1",
      "+test=stall_long +case=rounding",
      "+test=config_change",
      "+test=noiseless",
      "+test=prior_framing",
      "+test=reset_mid +seed=3",
      "+test=reset_min +seed=4",
      "+test=decoder_reset",
      "+test=bank_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tdm_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lauerz_tdm/config.mk",
    "sdc": [
      "constraints/lauerz_tdm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kuo and Juang, Area-efficient and ROM-free decimal-to-decimal antilogarithmic converters, section 3",
      "ETSI EN 302 307-1, DVB-S2 physical layer framing and scrambling"
    ]
  }
}
