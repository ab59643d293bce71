{
  "top": "trk",
  "files": [
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x32.v",
    "rtl/lane_frontend.v",
    "rtl/lane_fifo.v",
    "rtl/snap_capture.v",
    "rtl/ring_bank.v",
    "rtl/sample_reader.v",
    "rtl/nco.v",
    "rtl/correlator_tree.v",
    "rtl/correlator.v",
    "rtl/code_gen_ca.v",
    "rtl/code_gen_navic.v",
    "rtl/code_gen_l5.v",
    "rtl/code_gen_e5a.v",
    "rtl/code_gen_overlay.v",
    "rtl/code_gen.v",
    "rtl/mult48x40.v",
    "rtl/divider_r4.v",
    "rtl/cordic.v",
    "rtl/loop_update.v",
    "rtl/context_engine.v",
    "rtl/scheduler.v",
    "rtl/result_stream.v",
    "rtl/host_port.v",
    "rtl/trk.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.2189,
      "target_ns": 12.2189
    },
    {
      "port": "l1_clk",
      "period_ns": 61.0948,
      "target_ns": 61.0948
    },
    {
      "port": "l5_clk",
      "period_ns": 24.4379,
      "target_ns": 24.4379
    },
    {
      "port": "host_clk",
      "period_ns": 20.8333,
      "target_ns": 20.8333
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "l1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/trk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qms +seed=5",
      "+test=rst_core",
      "+test=rst_l1",
      "+test=rst_l5",
      "+test=rst_host",
      "+test=host_context",
      "+test=r6_r7_gaps",
      "+test=r8_secondary",
      "+test=lane_ppm +seed=21 +ppm=-100,-100,+100,+100,r,r",
      "+test=lane_ppm +seed=22 +ppm=-100,+100,+100,-100,r,r"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trk_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rotation_2ms_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NavIC Signal in Space ICD for Standard Positioning Service in L1 Frequency",
      "IS-GPS-200",
      "IS-GPS-705",
      "Galileo OS SIS ICD"
    ]
  }
}
