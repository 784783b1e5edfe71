{
  "top": "clb",
  "files": [
    "rtl/clb_pkg.sv",
    "rtl/clb.sv",
    "rtl/clb_chi_egress.sv",
    "rtl/clb_chi_ingress.sv",
    "rtl/clb_clock_gate.sv",
    "rtl/clb_link_ctrl.sv",
    "rtl/clb_ram_128x64.sv",
    "rtl/clb_ram_256x128.sv",
    "rtl/clb_ram_64x64.sv",
    "rtl/clb_reg_port.sv",
    "rtl/clb_regs.sv",
    "rtl/clb_replay.sv",
    "rtl/clb_reset_sync.sv",
    "rtl/clb_rx_check.sv",
    "rtl/clb_rx_queue.sv",
    "rtl/clb_sync.sv",
    "rtl/clb_tx_arb.sv",
    "rtl/clb_tx_frame.sv",
    "rtl/clb_tx_pack.sv",
    "rtl/clb_tx_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clb_tb",
    "files": [
      "tb/clb_bench_pkg.sv",
      "tb/clb_link_pkg.sv",
      "tb/clb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +seed=2",
      "+test=errors +seed=3",
      "+test=replay +seed=4",
      "+test=credits +seed=5",
      "+test=registers +seed=6",
      "+test=idle +seed=7",
      "+test=linkloss +seed=8",
      "+test=resets +seed=9",
      "+test=review +seed=10",
      "+test=linkup +seed=11",
      "+test=oneway +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/clb_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clb/setup.tcl",
    "sdc": [
      "constraints/clb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_frames_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
