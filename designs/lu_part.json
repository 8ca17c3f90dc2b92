{
  "top": "lu_part",
  "files": [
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
    "rtl/mem_val.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "taupe_lu_tb",
    "files": [
      "rtl/cell_clock_buffer.sv",
      "rtl/cell_clock_mux.sv",
      "rtl/cell_lockup_latch.sv",
      "rtl/cell_scan_enable.sv",
      "rtl/cell_sync_flop.sv",
      "rtl/mem_op.sv",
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
      "rtl/top_values.sv",
      "tb/taupe_lu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
      "+test=axi_errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lu_part/setup.tcl",
    "sdc": [
      "constraints/lu_part/func.sdc"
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
