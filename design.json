{
  "top": "chalcocite_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_256x34.sv",
    "rtl/sram_2c_128x64.sv",
    "rtl/rx_front.sv",
    "rtl/rs_decoder.sv",
    "rtl/crc_check.sv",
    "rtl/link_rx.sv",
    "rtl/err_monitor.sv",
    "rtl/rx_buffer.sv",
    "rtl/fab_egress.sv",
    "rtl/tx_ingress.sv",
    "rtl/cfg_regs.sv",
    "rtl/tx_framer.sv",
    "rtl/replay_ring.sv",
    "rtl/tx_pipe.sv",
    "rtl/ha_pipe.sv",
    "rtl/chalcocite_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chalcocite_fec_tb",
    "files": [
      "model/fec_ref_pkg.sv",
      "model/link_ref_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/chalcocite_fec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=replay",
      "+test=modes",
      "+test=config",
      "+test=credits",
      "+test=reset_lclk",
      "+test=reset_fclk",
      "+test=reset_both",
      "+test=far_reset",
      "+test=stress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fec_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/chalcocite_fec.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
