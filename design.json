{
  "top": "taupe_lu",
  "files": [
    "rtl/cell_clock_buffer.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_lockup_latch.sv",
    "rtl/cell_scan_enable.sv",
    "rtl/cell_sync_flop.sv",
    "rtl/lane_acc.sv",
    "rtl/lane_adder.sv",
    "rtl/lane_agen.sv",
    "rtl/lane_fms.sv",
    "rtl/lane_fout.sv",
    "rtl/lane_fwd.sv",
    "rtl/lane_opq.sv",
    "rtl/lane_pipe.sv",
    "rtl/lane_wbuf.sv",
    "rtl/lane_xbar.sv",
    "rtl/lu_part.sv",
    "rtl/mem_acc.sv",
    "rtl/mem_op.sv",
    "rtl/mem_val.sv",
    "rtl/taupe_lu.sv",
    "rtl/top_axi.sv",
    "rtl/top_control.sv",
    "rtl/top_crossbar.sv",
    "rtl/top_factors.sv",
    "rtl/top_fifo.sv",
    "rtl/top_increment.sv",
    "rtl/top_phase.sv",
    "rtl/top_pivot.sv",
    "rtl/top_recip.sv",
    "rtl/top_regs.sv",
    "rtl/top_reset.sv",
    "rtl/top_residual.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_values.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "taupe_lu_tb",
    "files": [
      "tb/taupe_lu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banded",
      "+test=full",
      "+test=hazard",
      "+test=reset_core +seed=1",
      "+test=reset_axi +seed=2",
      "+test=reset_both +seed=3",
      "+test=perr",
      "+test=repivot",
      "+test=backpressure +seed=4",
      "+test=axi_errors",
      "+test=corner"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "lu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/taupe_lu/setup.tcl",
    "sdc": [
      "constraints/taupe_lu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
