{
  "top": "ceanothus_ecr",
  "files": [
    "rtl/ecr_sync.sv",
    "rtl/ecr_reset_sync.sv",
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_async_fifo.sv",
    "rtl/ecr_sram_32x512.sv",
    "rtl/ecr_sram_32x256.sv",
    "rtl/ecr_sram_8x1024.sv",
    "rtl/ecr_rx_if.sv",
    "rtl/ecr_slot_timer.sv",
    "rtl/ecr_sync_detect.sv",
    "rtl/ecr_trellis_position.sv",
    "rtl/ecr_trellis_acs.sv",
    "rtl/ecr_trellis_dec.sv",
    "rtl/ecr_interleave_commutator.sv",
    "rtl/ecr_deinterleave.sv",
    "rtl/ecr_rs_gf_mul.sv",
    "rtl/ecr_rs_syndrome.sv",
    "rtl/ecr_rs_locator.sv",
    "rtl/ecr_rs_forney.sv",
    "rtl/ecr_rs_dec.sv",
    "rtl/ecr_interleave.sv",
    "rtl/ecr_regen_sync.sv",
    "rtl/ecr_regen_load.sv",
    "rtl/ecr_regen_trellis.sv",
    "rtl/ecr_regen.sv",
    "rtl/ecr_tx_if.sv",
    "rtl/ecr_ref_delay.sv",
    "rtl/ecr_canceller_lane.sv",
    "rtl/ecr_coef_update.sv",
    "rtl/ecr_canceller.sv",
    "rtl/ecr_regs.sv",
    "rtl/ceanothus_ecr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "rx_clk",
      "period_ns": 92.92,
      "target_ns": 92.92
    },
    {
      "port": "tx_clk",
      "period_ns": 92.92,
      "target_ns": 92.92
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceanothus_ecr_tb",
    "files": [
      "model/ecr_model_pkg.sv",
      "tb/ecr_tb_pkg.sv",
      "tb/ceanothus_ecr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 120,
    "plusargs": [
      "+test=axi",
      "+test=reset_cfg",
      "+test=reset_tx",
      "+test=reset_core",
      "+test=fade",
      "+test=throughput",
      "+test=reset_rx",
      "+test=relock",
      "+test=erasure",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecr_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/ceanothus_ecr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 7.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ATSC A/53 Part 2:2011 RF/Transmission System Characteristics"
    ]
  }
}