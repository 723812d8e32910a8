{
  "top": "cmsrx",
  "files": [
    "rtl/ahb_slave.sv",
    "rtl/cbuf_chip_port.sv",
    "rtl/cbuf_reader.sv",
    "rtl/cbuf_top.sv",
    "rtl/chest_accumulate.sv",
    "rtl/chest_finger_select.sv",
    "rtl/chest_port.sv",
    "rtl/chest_top.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cmsrx.sv",
    "rtl/cmsrx_control.sv",
    "rtl/derot_pipeline.sv",
    "rtl/dmport_skid.sv",
    "rtl/freq_cordic.sv",
    "rtl/freq_loop.sv",
    "rtl/golay_correlator.sv",
    "rtl/golay_stage.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_pair.sv",
    "rtl/nco_accumulator.sv",
    "rtl/nco_table.sv",
    "rtl/rake_combiner.sv",
    "rtl/rake_correlator.sv",
    "rtl/rake_decision.sv",
    "rtl/rake_finger.sv",
    "rtl/rake_golay_stage.sv",
    "rtl/rake_top.sv",
    "rtl/regs_config_sync.sv",
    "rtl/regs_file.sv",
    "rtl/regs_status_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/rsdec_berlekamp.sv",
    "rtl/rsdec_buffer.sv",
    "rtl/rsdec_chien.sv",
    "rtl/rsdec_forney.sv",
    "rtl/rsdec_gf_multiply.sv",
    "rtl/rsdec_syndrome.sv",
    "rtl/rsdec_top.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_detector.sv",
    "rtl/sync_frontend.sv",
    "rtl/sync_stream_phase.sv",
    "rtl/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "lclk_i",
      "period_ns": 1.1574,
      "target_ns": 1.1574
    },
    {
      "port": "lclk_q",
      "period_ns": 1.1574,
      "target_ns": 1.1574
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cmsrx_tb",
    "files": [
      "tb/cmsrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=lanes",
      "+test=backpressure",
      "+test=overflow",
      "+test=bad_header",
      "+test=spread",
      "+test=full_scale",
      "+test=slow_estimate",
      "+test=phase_drift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chips_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
