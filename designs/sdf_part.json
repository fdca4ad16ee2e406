{
  "top": "sdf_part",
  "files": [
    "rtl/sdf_pkg.sv",
    "rtl/sdf_clock_gate.sv",
    "rtl/sdf_sram.sv",
    "rtl/sdf_cfg_regs.sv",
    "rtl/sdf_stream_in.sv",
    "rtl/sdf_seed_loader.sv",
    "rtl/sdf_assoc_lane.sv",
    "rtl/sdf_assoc.sv",
    "rtl/sdf_lane_merge.sv",
    "rtl/sdf_crossbar.sv",
    "rtl/sdf_bank_queue.sv",
    "rtl/sdf_bank_slice.sv",
    "rtl/sdf_scanner.sv",
    "rtl/sdf_div_queue.sv",
    "rtl/sdf_divider.sv",
    "rtl/sdf_emitter.sv",
    "rtl/sdf_profile_scan.sv",
    "rtl/sdf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sdf_tb",
    "files": [
      "rtl/sdf_sync.sv",
      "rtl/sdf_reset_sync.sv",
      "rtl/sdf_reset_ctrl.sv",
      "rtl/sdf_ahb_port.sv",
      "rtl/sdf_cfg_sender.sv",
      "rtl/sdf_cfg_receiver.sv",
      "rtl/sdf_status_counters.sv",
      "rtl/sdf_stream_station.sv",
      "rtl/sdf_tower_stage.sv",
      "rtl/sdf_result_station.sv",
      "rtl/sdf_sorter.sv",
      "rtl/sdf_order_queue.sv",
      "rtl/sdf_cand_merger.sv",
      "rtl/sdf_top.sv",
      "model/sdf_model.sv",
      "tb/sdf_bench_pkg.sv",
      "tb/sdf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_part[0]",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=protocol",
      "+test=ahb",
      "+test=resets",
      "+test=random_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=handshake",
      "+test=review"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/sdf_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdf_part/config.mk",
    "sdc": [
      "constraints/sdf_part.sdc"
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
