{
  "top": "sfu",
  "files": [
    "rtl/sfu_pkg.sv",
    "rtl/sfu_alloc_refill.sv",
    "rtl/sfu_allocator.sv",
    "rtl/sfu_bank_arbiter.sv",
    "rtl/sfu_bank_wrap.sv",
    "rtl/sfu_bist_collar.sv",
    "rtl/sfu_bist_ctrl.sv",
    "rtl/sfu_bitmap_wrap.sv",
    "rtl/sfu_clear.sv",
    "rtl/sfu_clock_gate.sv",
    "rtl/sfu_depth_gate.sv",
    "rtl/sfu_dispatch.sv",
    "rtl/sfu_event_port.sv",
    "rtl/sfu_fifo.sv",
    "rtl/sfu_intake.sv",
    "rtl/sfu_lane.sv",
    "rtl/sfu_lane_blend.sv",
    "rtl/sfu_lane_divide.sv",
    "rtl/sfu_lane_queue.sv",
    "rtl/sfu_lane_test.sv",
    "rtl/sfu_mm_port.sv",
    "rtl/sfu_occ.sv",
    "rtl/sfu_read_xbar.sv",
    "rtl/sfu_rsqrt_rom.sv",
    "rtl/sfu_rst_sync.sv",
    "rtl/sfu_scoreboard.sv",
    "rtl/sfu_skid.sv",
    "rtl/sfu_sweeper.sv",
    "rtl/sfu_sync2.sv",
    "rtl/sfu_tap.sv",
    "rtl/sfu_win_wrap.sv",
    "rtl/sfu_winbuf.sv",
    "rtl/sfu_write_xbar.sv",
    "rtl/sfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfu_tb",
    "files": [
      "tb/sfu_fault_pkg.sv",
      "tb/sfu_ref_pkg.sv",
      "tb/sfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unmatched",
      "+test=conflicts",
      "+test=streams",
      "+test=mapmgr",
      "+test=mapfull",
      "+test=backpressure",
      "+test=resets",
      "+test=tap",
      "+test=bist",
      "+test=faults",
      "+test=capture"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/sfu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "fusion_rate_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}