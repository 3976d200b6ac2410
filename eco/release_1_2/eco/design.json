{
  "top": "ceanothus_ecr",
  "files": [
    "build/eco/src/rtl/ecr_sync.sv",
    "build/eco/src/rtl/ecr_reset_sync.sv",
    "build/eco/src/rtl/ecr_clock_gate.sv",
    "build/eco/src/rtl/ecr_async_fifo.sv",
    "build/eco/src/rtl/ecr_sram_32x512.sv",
    "build/eco/src/rtl/ecr_sram_32x256.sv",
    "build/eco/src/rtl/ecr_sram_8x1024.sv",
    "build/eco/src/rtl/ecr_rx_if.sv",
    "build/eco/src/rtl/ecr_slot_timer.sv",
    "build/eco/src/rtl/ecr_sync_detect.sv",
    "build/eco/src/rtl/ecr_trellis_position.sv",
    "build/eco/src/rtl/ecr_trellis_acs.sv",
    "build/eco/src/rtl/ecr_trellis_dec.sv",
    "build/eco/src/rtl/ecr_interleave_commutator.sv",
    "build/eco/src/rtl/ecr_deinterleave.sv",
    "build/eco/src/rtl/ecr_rs_gf_mul.sv",
    "build/eco/src/rtl/ecr_rs_syndrome.sv",
    "build/eco/src/rtl/ecr_rs_locator.sv",
    "build/eco/src/rtl/ecr_rs_forney.sv",
    "build/eco/src/rtl/ecr_rs_dec.sv",
    "build/eco/src/rtl/ecr_interleave.sv",
    "build/eco/src/rtl/ecr_regen_sync.sv",
    "build/eco/src/rtl/ecr_regen_load.sv",
    "build/eco/src/rtl/ecr_regen_trellis.sv",
    "build/eco/src/rtl/ecr_regen.sv",
    "build/eco/src/rtl/ecr_tx_if.sv",
    "build/eco/src/rtl/ecr_ref_delay.sv",
    "build/eco/src/rtl/ecr_canceller_lane.sv",
    "build/eco/src/rtl/ecr_canceller.sv",
    "build/eco/src/rtl/ecr_regs.sv",
    "build/eco/src/rtl/ceanothus_ecr.sv"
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
      "build/eco/src/model/ecr_model_pkg.sv",
      "build/eco/src/tb/ecr_tb_pkg.sv",
      "build/eco/src/tb/ceanothus_ecr_tb.sv"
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
      "+test=workload",
      "+test=erasure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ecr_model_pkg.sv",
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
