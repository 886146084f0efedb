{
  "top": "hme_bank",
  "files": [
    "rtl/hme_clock_gate.v",
    "rtl/hme_mux.v",
    "rtl/hme_sram_128x64.v",
    "rtl/hme_way_filter.v",
    "rtl/hme_sort4.v",
    "rtl/hme_merge4.v",
    "rtl/hme_bucket_table.v",
    "rtl/hme_probe_pipe.v",
    "rtl/hme_sorter.v",
    "rtl/hme_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hme_tb",
    "files": [
      "rtl/hme_sync.v",
      "rtl/hme_reset_sync.v",
      "rtl/hme_reset_fanout.v",
      "rtl/hme_ref_pipe.v",
      "rtl/hme_hash_gen.v",
      "rtl/hme_probe_queue.v",
      "rtl/hme_result_slice.v",
      "rtl/hme_probe_xbar.v",
      "rtl/hme_event_counter.v",
      "rtl/hme_core_control.v",
      "rtl/hme_sequencer.v",
      "rtl/hme_ring_node.v",
      "rtl/hme_top.v",
      "tb/hme_tb_pkg.sv",
      "tb/hme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=virus",
      "+test=random",
      "+test=frame",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=settings",
      "+test=reset_phase",
      "+test=forward",
      "+test=filter"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hme_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/hme_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
