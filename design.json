{
  "top": "nefta_che",
  "files": [
    "rtl/che_pkg.sv",
    "rtl/che_sram.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_lane_twiddle.sv",
    "rtl/che_lane_multiplier.sv",
    "rtl/che_lane_datapath.sv",
    "rtl/che_lane.sv",
    "rtl/che_multiplier.sv",
    "rtl/che_residual.sv",
    "rtl/che_cholesky.sv",
    "rtl/che_emit.sv",
    "rtl/che_covariance.sv",
    "rtl/che_descrambler.sv",
    "rtl/che_profile.sv",
    "rtl/che_part_ctrl.sv",
    "rtl/che_bist.sv",
    "rtl/che_part.sv",
    "rtl/che_sync.sv",
    "rtl/che_spine_stage.sv",
    "rtl/che_gold.sv",
    "rtl/che_combiner.sv",
    "rtl/che_tap_select.sv",
    "rtl/che_sequencer.sv",
    "rtl/che_axi_regs.sv",
    "rtl/nefta_che.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "aclk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nefta_che_tb",
    "files": [
      "tb/che_tb_pkg.sv",
      "tb/che_tb_axi_master.sv",
      "tb/che_tb_re_buffer.sv",
      "tb/che_tb_est_checker.sv",
      "tb/che_tb_request_checker.sv",
      "tb/che_tb_port_rules.sv",
      "tb/nefta_che_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=strong_neighbour +units=2 +window_only",
      "+test=partial +case=partial_load",
      "+test=idle",
      "+test=lane_cycles +pair +enable=0x01",
      "+test=lane_cycles +enable=0x01",
      "+test=bist",
      "+test=bist_stuck +stuck_inst=u_part3 +stuck_bit=17 +stuck_value=1",
      "+test=errors +case=partial_load +seed=3 +rotate=1 +stray",
      "+test=modes +case=partial_load +seed=5 +rotate=3",
      "+test=reset_crossing +reset_cycles=32",
      "+test=pair +case=pair_small +rotate=5",
      "+test=vectors +case=saturating_small +rotate=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": [
    "fakeram_256x128",
    "che_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nefta_che/config.mk",
    "sdc": [
      "constraints/nefta_che_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
