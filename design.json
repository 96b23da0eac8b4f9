{
  "top": "ofdm_acq",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2048x39.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_out_fifo.sv",
    "rtl/smp_tag_fifo.sv",
    "rtl/smp_buffer.sv",
    "rtl/corr_csa.sv",
    "rtl/corr_dot.sv",
    "rtl/corr_mult.sv",
    "rtl/cp_corr.sv",
    "rtl/booth_encoder.sv",
    "rtl/carry_save_level.sv",
    "rtl/product_pair.sv",
    "rtl/diff_prod.sv",
    "rtl/prefix_adder.sv",
    "rtl/plc_lane.sv",
    "rtl/score_divider.sv",
    "rtl/plc_search.sv",
    "rtl/cordic.sv",
    "rtl/loop_filter.sv",
    "rtl/pilot_track.sv",
    "rtl/ring_node.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_seq.sv",
    "rtl/ofdm_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_smp",
      "period_ns": 4.882,
      "target_ns": 4.882
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofdm_acq_tb",
    "files": [
      "tb/ofdm_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cp192_4k",
      "+test=cp1024_4k",
      "+test=offset_frame2",
      "+test=stalls",
      "+test=overrun",
      "+test=rst_smp",
      "+test=rst_core",
      "+test=rst_ring",
      "+test=ring_access",
      "+test=cfg_during_run",
      "+test=false_hit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ofdm_acq_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ofdm_acq_func.sdc",
      "constraints/ofdm_acq_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An OFDM Timing Synchronization Method Based on Averaging the Correlations of Preamble Symbol"
    ]
  }
}
