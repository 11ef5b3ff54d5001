{
  "top": "lumbini_sync",
  "files": [
    "rtl/ls_fft_pkg.sv",
    "rtl/ls_twiddle_pkg.sv",
    "rtl/ls_sync.sv",
    "rtl/ls_reset_sync.sv",
    "rtl/ls_clock_gate.sv",
    "rtl/ls_sram_512x32.sv",
    "rtl/ls_sram_256x32.sv",
    "rtl/ls_fft_butterfly.sv",
    "rtl/ls_fft_rotator.sv",
    "rtl/ls_fft.sv",
    "rtl/ls_input.sv",
    "rtl/ls_specmul.sv",
    "rtl/ls_peak.sv",
    "rtl/ls_estimate.sv",
    "rtl/ls_ring.sv",
    "rtl/ls_reftable.sv",
    "rtl/ls_replay.sv",
    "rtl/ls_regs.sv",
    "rtl/ls_axil.sv",
    "rtl/lumbini_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "axil_clk",
      "period_ns": 22.222,
      "target_ns": 22.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lumbini_sync_tb",
    "files": [
      "tb/lumbini_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=resets +case=silence_after +verilator+rand+reset+2 +verilator+seed+7",
      "+test=detect +case=silence_after +case2=strong_after +case3=half_sample",
      "+test=restart +case=echo",
      "+test=stalls +case=back_to_back",
      "+test=overflow +case=back_to_back",
      "+test=detect +case=noise_cross +case2=echo +case3=long_window",
      "+test=detect +case=wrap +case2=pairing_edges +case3=strong_echo",
      "+test=latency +case=block_positions",
      "+test=close +case=close_estimates",
      "+test=early_start +then=held +case=held_two +case2=held_four",
      "+test=ready_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lumbini_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lumbini_sync_func.sdc"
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
