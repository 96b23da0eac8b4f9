{
  "top": "ofdm_acq",
  "files": [
    "build/grade_src/rtl/sync_cell.sv",
    "build/grade_src/rtl/reset_sync.sv",
    "build/grade_src/rtl/clock_gate.sv",
    "build/grade_src/rtl/sram_2048x39.sv",
    "build/grade_src/rtl/smp_fifo.sv",
    "build/grade_src/rtl/smp_out_fifo.sv",
    "build/grade_src/rtl/smp_tag_fifo.sv",
    "build/grade_src/rtl/smp_buffer.sv",
    "build/grade_src/rtl/corr_csa.sv",
    "build/grade_src/rtl/corr_dot.sv",
    "build/grade_src/rtl/corr_mult.sv",
    "build/grade_src/rtl/cp_corr.sv",
    "build/grade_src/rtl/booth_encoder.sv",
    "build/grade_src/rtl/carry_save_level.sv",
    "build/grade_src/rtl/product_pair.sv",
    "build/grade_src/rtl/diff_prod.sv",
    "build/grade_src/rtl/prefix_adder.sv",
    "build/grade_src/rtl/plc_lane.sv",
    "build/grade_src/rtl/score_divider.sv",
    "build/grade_src/rtl/plc_search.sv",
    "build/grade_src/rtl/cordic.sv",
    "build/grade_src/rtl/loop_filter.sv",
    "build/grade_src/rtl/pilot_track.sv",
    "build/grade_src/rtl/ring_node.sv",
    "build/grade_src/rtl/acq_regs.sv",
    "build/grade_src/rtl/acq_seq.sv",
    "build/grade_src/rtl/ofdm_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/grade_src/tb/ofdm_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade_src/tests/cases"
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
  "model": "build/grade_src/model/ofdm_acq_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ofdm_acq_1g25_func.sdc",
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
