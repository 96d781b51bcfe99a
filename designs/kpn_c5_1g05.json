{
  "top": "kpn_top",
  "files": [
    "rtl/kpn_pkg.sv",
    "rtl/kpn_apb_regs.sv",
    "rtl/kpn_cdc_command.sv",
    "rtl/kpn_cdc_count.sv",
    "rtl/kpn_cdc_event.sv",
    "rtl/kpn_clock_gate.sv",
    "rtl/kpn_core.sv",
    "rtl/kpn_csa_tree.sv",
    "rtl/kpn_divide_stage.sv",
    "rtl/kpn_exponent.sv",
    "rtl/kpn_fm_pack.sv",
    "rtl/kpn_kernel_apply.sv",
    "rtl/kpn_mac_array.sv",
    "rtl/kpn_output_stage.sv",
    "rtl/kpn_partial_products.sv",
    "rtl/kpn_pe.sv",
    "rtl/kpn_reciprocal.sv",
    "rtl/kpn_requant.sv",
    "rtl/kpn_reset_ctrl.sv",
    "rtl/kpn_reset_sync.sv",
    "rtl/kpn_sequencer.sv",
    "rtl/kpn_softmax.sv",
    "rtl/kpn_sram.sv",
    "rtl/kpn_sync_bit.sv",
    "rtl/kpn_tile_loader.sv",
    "rtl/kpn_top.sv",
    "rtl/kpn_window_gen.sv",
    "rtl/kpn_wm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.95,
      "target_ns": 0.95
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kpn_tb",
    "files": [
      "tb/kpn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=lazy_ready",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=weights",
      "+test=framing",
      "+test=reciprocal"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kpn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kpn_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "KPN_COLUMNS=5"
  ]
}
