{
  "top": "oneseg_sync",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_single_port.sv",
    "rtl/config_registers.sv",
    "rtl/carrier_input.sv",
    "rtl/pilot_extractor.sv",
    "rtl/register_file.sv",
    "rtl/mac_unit.sv",
    "rtl/complex_multiplier.sv",
    "rtl/reciprocal_unit.sv",
    "rtl/tracker_sequencer.sv",
    "rtl/doppler_tracker.sv",
    "rtl/frequency_interpolator.sv",
    "rtl/estimate_output.sv",
    "rtl/sample_input.sv",
    "rtl/angle_cordic.sv",
    "rtl/prefix_correlator.sv",
    "rtl/phase_slope.sv",
    "rtl/pi_loop.sv",
    "rtl/correction_loops.sv",
    "rtl/oneseg_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oneseg_sync_tb",
    "files": [
      "tb/oneseg_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=m1g0 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=m2g1 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=m3g2",
      "+test=stalls +seed=1",
      "+test=packets",
      "+test=changes",
      "+test=fullscale",
      "+test=doppler80",
      "+test=reset_traffic",
      "+test=reset_min +seed=3",
      "+test=jumps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oneseg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/oneseg_sync_150_func.sdc",
      "constraints/oneseg_sync_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_estimate_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
