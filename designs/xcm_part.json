{
  "top": "xcm_part",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x16.v",
    "rtl/sram_512x16.v",
    "rtl/sram_64x64.v",
    "rtl/part_hash.v",
    "rtl/cuckoo_table.v",
    "rtl/cuckoo_stash.v",
    "rtl/cuckoo_walker.v",
    "rtl/handle_alloc.v",
    "rtl/handle_state.v",
    "rtl/heap_earlier.v",
    "rtl/heap_level.v",
    "rtl/heap_level6.v",
    "rtl/heap_memory.v",
    "rtl/timer_heap.v",
    "rtl/part_bist.v",
    "rtl/part_rsp_queue.v",
    "rtl/part_ctrl.v",
    "rtl/xcm_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xcm_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/two_entry_queue.v",
      "rtl/port_queue.v",
      "rtl/rr_arbiter.v",
      "rtl/req_xbar.v",
      "rtl/rsp_xbar.v",
      "rtl/expiry_merge.v",
      "rtl/reg_ring.v",
      "rtl/reg_file.v",
      "rtl/jtag_tap.v",
      "rtl/bist_seq.v",
      "rtl/xcm_top.v",
      "model/xcm_model_pkg.sv",
      "tb/xcm_bench_pkg.sv",
      "tb/xcm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=backpressure",
      "+test=random",
      "+test=generation",
      "+test=capacity",
      "+test=heap",
      "+test=stall +long_stall +limit_us=3000",
      "+test=ring",
      "+test=bist",
      "+test=race",
      "+test=resets +limit_us=2000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xcm_part/setup.tcl",
    "sdc": [
      "constraints/xcm_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
