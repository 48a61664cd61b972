{
  "top": "ack_merge",
  "files": [
    "rtl/dso_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/merge/ack_merge_assembler.sv",
    "rtl/merge/ack_merge_scheduler.sv",
    "rtl/merge/ack_merge_align.sv",
    "rtl/merge/ack_merge_fold.sv",
    "rtl/merge/ack_merge_advance.sv",
    "rtl/merge/ack_merge_retry_out.sv",
    "rtl/merge/ack_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dso_tb",
    "files": [
      "rtl/common/sram_256x64.sv",
      "rtl/segment/seg_pkg.sv",
      "rtl/segment/seg_rate_table.sv",
      "rtl/segment/seg_divider.sv",
      "rtl/segment/seg_ring.sv",
      "rtl/segment/seg_lane.sv",
      "rtl/segment/seg_packer.sv",
      "rtl/segment/seg_retry.sv",
      "rtl/segment/seg_txop.sv",
      "rtl/segment/seg_pad.sv",
      "rtl/segment/seg_backoff_medium.sv",
      "rtl/segment/seg_backoff_lane.sv",
      "rtl/segment/seg_backoff.sv",
      "rtl/segment/segment_engine.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/bus_bridge.sv",
      "rtl/top/register_file.sv",
      "rtl/top/time_base.sv",
      "rtl/top/assignment_unit.sv",
      "rtl/top/airtime_table.sv",
      "rtl/top/descriptor_router.sv",
      "rtl/top/txop_coordinator.sv",
      "rtl/top/phy_interface.sv",
      "rtl/top/retry_router.sv",
      "rtl/top/release_arbiter.sv",
      "rtl/top/block_ack_slice.sv",
      "rtl/top/dso_scheduler.sv",
      "tb/models/asap7_cells.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/ref/dso_ref_pkg.sv",
      "tb/dso_traffic_pkg.sv",
      "tb/dso_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_ack_merge",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=ahb_handshake",
      "+test=block_ack_rules",
      "+test=retry",
      "+test=moves",
      "+test=txop_group",
      "+test=wide_clients",
      "+test=ring_sram",
      "+test=four_state",
      "+test=contention"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ref/dso_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ack_merge.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
