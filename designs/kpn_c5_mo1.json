{
  "top": "kpn_top",
  "files": [
    "build/kpn_c5_mo1/src/rtl/kpn_pkg.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_apb_regs.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_cdc_command.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_cdc_count.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_cdc_event.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_clock_gate.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_core.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_csa_tree.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_divide_stage.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_exponent.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_fm_pack.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_kernel_apply.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_mac_array.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_output_stage.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_partial_products.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_pe.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_reciprocal.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_requant.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_reset_ctrl.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_reset_sync.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_sequencer.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_softmax.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_slip_detect.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_sram.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_sync_bit.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_tile_loader.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_top.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_window_gen.sv",
    "build/kpn_c5_mo1/src/rtl/kpn_wm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/kpn_c5_mo1/src/tb/kpn_tb.sv"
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
      "+test=reciprocal",
      "+test=slip"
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
