{
  "top": "l2p_top",
  "files": [
    "rtl/common/l2p_secded_pkg.sv",
    "rtl/common/l2p_clock_gate.sv",
    "rtl/common/l2p_march.sv",
    "rtl/common/l2p_reset_sync.sv",
    "rtl/common/l2p_rf_128x64.sv",
    "rtl/common/l2p_secded_enc.sv",
    "rtl/common/l2p_sram_256x128.sv",
    "rtl/common/l2p_sync.sv",
    "rtl/slice/l2p_slice.sv",
    "rtl/slice/l2p_slice_event_queue.sv",
    "rtl/slice/l2p_slice_inflight.sv",
    "rtl/slice/l2p_slice_issue.sv",
    "rtl/slice/l2p_slice_mark_fifo.sv",
    "rtl/slice/l2p_slice_modify.sv",
    "rtl/slice/l2p_slice_read.sv",
    "rtl/slice/l2p_slice_request_fifo.sv",
    "rtl/slice/l2p_slice_respond.sv",
    "rtl/top/l2p_top_pkg.sv",
    "rtl/top/l2p_apb_regs.sv",
    "rtl/top/l2p_counters.sv",
    "rtl/top/l2p_distributor.sv",
    "rtl/top/l2p_event_queue.sv",
    "rtl/top/l2p_mbist_sequencer.sv",
    "rtl/top/l2p_request_queue.sv",
    "rtl/top/l2p_response_return.sv",
    "rtl/top/l2p_return_arbiter.sv",
    "rtl/top/l2p_return_queue.sv",
    "rtl/top/l2p_span_tracker.sv",
    "rtl/top/l2p_tap.sv",
    "rtl/top/l2p_top.sv"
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
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2p_tb",
    "files": [
      "tb/models/l2p_fault_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/l2p_ref_pkg.sv",
      "tb/l2p_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=burst",
      "+test=ecc",
      "+test=backpressure +seed=3",
      "+test=resets,mbist_reset_race,snapshot_reset_race +verilator+rand+reset+2",
      "+test=regs",
      "+test=ordering,promote_toggle",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l2p_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "l2p_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/l2p_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
